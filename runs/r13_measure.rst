.. ----------------------------------------------------------------------------
.. r13_measure.rst
.. Where release 1.0's cells, flops and power sit
.. ----------------------------------------------------------------------------

=========================================================
r13: cells, flops, resets, clock gating and hold of 1.0
=========================================================

Run r13 measured release 1.0 on run r12's own build (commit 5b32e37 for the
design, build folder of the accepted ``make signoff``), before any change
for release 1.1. Nothing was rebuilt. The figures below set the plan of
section 14 of the specification.

1 Commands
==========

Every script below is in ``scripts/``, run from the repository's root with
``B`` and ``R`` the build's results and reports folders and ``S`` its
``signoff/usrx`` folder.

.. code-block:: text

   python3 scripts/synth_census.py $R/synth_stat.txt --table synth_census.txt
   python3 scripts/register_census.py --out census --classes runs/r13_register_classes.txt \
       --netlist $B/1_2_yosys.v --netlist $B/6_final.v
   openroad -python -no_splash -threads 1 -exit scripts/cell_area_classes.py $B/6_final.odb
   $PYTHON_EXE scripts/power_units.py $S/power/instances.tsv --table power_units.txt
   GATES_ODB=$B/6_final.odb GATES_ACTIVITY=$S/activity/activity.tcl GATES_REPORT=clock_gates.txt \
       openroad -no_splash -threads 4 -exit scripts/clock_gates.tcl
   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=4 run \
       RUN_SCRIPT=scripts/hold_buffers.tcl HOLD_ODB=$B/6_final.odb HOLD_SPEF=$S/parasitics/FF.spef \
       HOLD_REPORT=hold_buffers.txt

The power is the sign-off command's own per-instance table of its power
run (TT, functional mode, the workload's gate-level activity, extracted
parasitics), grouped by instance name. The enable duty of a clock gate is
the static probability of its ``ENA`` pin in the same activity. Hold
buffers are timed at FF with the sign-off FF parasitics and the functional
constraints, one corner in the session. The register classes of
``runs/r13_register_classes.txt`` come from reading the RTL, one line per
register group. The queue occupancies come from the nine testbench runs
with ``runs/r13_occupancy_probe.sv`` bound into the unchanged bench.

2 Cells and area
================

The hierarchical synthesis of r12 (131,405 cells, 17,261 um2, 19,463
flops) splits as in the following table (``synth_census.py``).

===================  ========  =======  =========
Unit                 Cells     Flops    Area um2
===================  ========  =======  =========
u_store              46,493    7,576    5,873.5
u_increment          22,861    1,287    2,986.1
u_output_buffer      14,972    4,162    2,164.5
u_equalizer          12,919      756    1,705.1
u_config              9,392    2,624    1,425.0
u_demapper           11,711      862    1,367.1
u_slicer              6,901      336      819.6
u_beat_pipe           2,537    1,170      410.4
Others                3,619      690      510.0
===================  ========  =======  =========

Inside the update side, the suspend flags take 10,207 cells and 1,240 um2
for 1,280 flops, the coefficient and history groups 1,615 and 1,539 um2,
and the update queue 633 um2. The placed design's 20,011 um2 of standard
cells (``cell_area_classes.py``) splits into 10,645 um2 of logic, 7,082 um2
of flops, 876 um2 of repair buffers, 730 um2 of clock tree (4,406 cells),
347 um2 of hold buffers (4,766), 285 um2 of clock gates and 34 um2 of tie
cells.

3 Resets
========

The census counts 19,482 flops in the RTL. Synthesis removes 19 (unread tag
bits, merged duplicates, constants and the read-copy pointers' wrap bits)
and the floorplan step 33 more (the timing group's unread Memory-stage
field), which gives the 19,430 routed flops.

=========  ===========  ==============
Class      With reset   Without reset
=========  ===========  ==============
Control    885          4
Data       3,387        15,206
=========  ===========  ==============

Of the 3,387 data flops with a reset, 3,355 hold values that a port shows
after reset: the STEP and HIST_WT registers and noise weights (2,160), the
suspend channel fields (1,024, returned by a SUSPEND read) and the LDPC port
register (171). The 24 hit flags of the output buffer are read only through
a ready entry. The specification's section 10 said that every flop resets,
which the RTL never did.

4 Power
=======

Cell power at TT on the workload is 81.7 mW, and the SRAMs' assumed
2 mW each brings it to 95.7 mW. The largest parts are given below
(``power_units.py``).

===========================  ========
Part                         mW
===========================  ========
SRAM views (7)               22.13
Clock-tree buffers (4,406)   14.58
u_increment                  10.77
u_store without SRAMs         6.90
u_equalizer                   5.83
u_demapper                    5.54
u_output_buffer               4.27
u_slicer                      3.53
u_beat_pipe                   2.61
Others                        5.59
===========================  ========

In ``u_increment`` 8.2 mW is combinational, in the products and adders of
the increments and timing terms. Its stage enables are high in 98.8% of
cycles, while each lane's subcarrier is a pilot in about 10% of them
(static probability of each ``fft_kind`` bit, 0.105). In ``u_store`` the
suspend flags draw 2.1 mW, nearly all in their clock pins.

5 Clock gating
==============

Of 19,430 flops, 17,648 (90.8%) sit behind 1,085 gates (413 gates before
cloning), and the flop-weighted enable duty is 0.356. The 1,782 ungated
flops are led by the suspend flags and channel fields (1,280), whose D
differs from Q in under 0.02% of cycles, the LDPC port register (171) and
the input sample register (64). The gates with the most flops are the
increment's stage gates (592 and 372 flops, duty 0.988), the coefficient
and history write buffers (552 and 548, duty 0.21 and 0.31, all four
entries shifting on a drain) and the equalizer's stage 4 (528, 0.988).

6 Hold buffers
==============

The tree stage added 4,669 hold buffers and global route 97. Grouped by the
worst hold path through each chain at FF (``hold_buffers.tcl``):

===========  =======  ======  ===============================  ==========================
Class        Buffers  Chains  Skew min / mean / max (ps)       Launch and capture
===========  =======  ======  ===============================  ==========================
Scan link    1,664    1,198   9.8 / 32.0 / 60.0                1,025 both gated
SRAM pin     1,980      889   31.0 / 54.6 / 77.8               all gated launch, SRAM
Functional   1,119      748   13.4 / 35.8 / 50.6               374 both gated
===========  =======  ======  ===============================  ==========================

Skew is the capture clock's late arrival minus the launch clock's early
arrival, without uncertainty or pessimism removal. The mean clock arrival
at FF is 228.4 ps at gated register pins, 225.0 ps at ungated ones, 184.0
ps at the gates' own clock pins and 254.4 ps at the SRAM clock pins. The
gated flops are therefore not early on average. The SRAMs are clocked
about 26 ps after the write buffers that drive their write data, on top of
their 50 ps hold requirement, and their pins carry the largest class.

7 Storage
=========

The peak occupancies of the nine runs are given below against the built
depth.

===================  =====  ===============  ===================================
Storage              Depth  Peak (9 runs)    Bound from the specification
===================  =====  ===============  ===================================
Update queue         17     8                8 (held at most 8 edges, 7.4)
Decision queue       5      2                2 (minislot ends 4 beats apart)
Output buffer        24     21               21 (23 in the block, 2 in egress)
Read copies          8      6 (7 in guard)   no stated rule
Write buffers        4      2 (4 in guard)   4 for the guard (7.3)
===================  =====  ===============  ===================================

The timing group, with one field a word, carries 66 flops of working-word
structure and a 33-flop Memory-stage field register that reach no output.

8 Not measured
==============

The hold table leaves out 106 paths that start at input ports, which have
no launch clock, and two chains without a timed path. The occupancies are
peaks of the bench runs, not proofs, and the bounds beside them are the
arithmetic of section 14.3 of the specification.
