.. ----------------------------------------------------------------------------
.. r14_signoff.rst
.. make signoff of the release 1.1 RTL and outline, b3d9d4b
.. ----------------------------------------------------------------------------

=========================================================
r14: make signoff from a clean checkout of commit b3d9d4b
=========================================================

``make signoff``, with no arguments, ran in a fresh clone of commit b3d9d4b
with an empty build folder linked under ``/var/cache`` and the locked
limits beside the clone. It holds the RTL changes of the specification,
section 14 (storage, gating, resets), the outline derived again at 54% and
the regenerated feed points. The flow is release 1.0's, at 12 threads, and
the clock step of section 14.5 is off. The run ended as follows::

    FAIL  goals        5 of 8 items passed, 0 s
    SIGNOFF FAIL usrx (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    stage usage: 32 stages, peak 31.0 GB, bound 38 GB, PASS
    make signoff failed: signoff
    Elapsed time: 14:51.61 (sign-off), 3:35:29 for the sum of the stages

Every check but ``goals`` passed, and so did the project's own checks
(floorplan and LEF check, clock reports, scan shift simulation, four-state
simulation, stage usage). The goals item failed in three ways: synthesized
cells and cell area missed their release 1.1 goals and stood in
``signoff/pending``, and the power goal was met while its pending row was
still there, which sign-off counts as a fault. The pending list was then
corrected and sign-off run again on the same build
(``--out build/signoff/r14_open``); its verdict is given in section 5.
The figures of the run's ``--record`` are kept as ``runs/r14_signoff.csv``,
while ``runs/signoff.csv`` stays release 1.0's.

1 Stages
========

Detailed route took 2 h 09 min at a peak of 31.0 GB (2 h 29 min and 31.9 GB
in r12). Its violations after each pass were 38,034, 4,915, 3,159, then 14
and 0. Synthesis took 4 min, placement 13 min with its repair, the clock
tree 10 min 32 s, global route 23 min and sign-off 14 min 52 s at a peak of
11.8 GB. The stage table lists a path report of 2 min 16 s (``6_paths``)
that was run beside the target once its database was written.

At placement the worst setup was -4.7 ps with 46 failing endpoints (-11.2 ps
and 25 in r12), the tree stage ended at +0.02 ps with 4,010 hold buffers
(-18.9 ps and 4,669), and global route closed setup to +0.1 ps with 0
failing endpoints from -31.4 ps (r12 from -47.8 ps to +0.08 ps). The ECO
swapped 151 cells in two rounds, and the flow's extraction then read +12.0
ps setup and +2.9 ps hold.

2 Release 1.0 against release 1.1
=================================

The figures of both runs are given below, from sign-off unless marked.

===============================  ======================  ======================
Figure                           r12, release 1.0        r14, release 1.1 work
===============================  ======================  ======================
Synthesized cells                131,405                 127,575
Placed standard cells            141,031                 136,659
Flops (routed)                   19,430                  18,180
Cell area                        20,011 um2              19,280 um2
Die area                         52,971 um2              51,760 um2
Utilization, start / routed      53.9% / 56.9%           53.8% / 56.8%
Power at TT, total               95.7 mW                 80.3 mW
Logic (total less SRAMs)         59.6 mW                 44.1 mW
SRAM estimate                    36.1 mW                 36.1 mW
Clock power                      15.6 mW                 12.4 mW
Setup, SS                        +11.9 ps                +12.0 ps
Hold, FF                         +3.6 ps                 +2.9 ps
Data slew, FF                    315.4 ps                273.5 ps
Clock slew, TT                   43.4 ps                 48.4 ps
Clock skew                       73.5 ps                 89.7 ps
Port-register skew, SS           29.6 ps                 34.2 ps
Static drop VDD / VSS            0.92% / 0.74%           0.90% / 0.80%
Hold buffers (routed)            4,766                   4,117
Clock-tree buffers               4,406                   4,183
Wire length                      813,913 um              766,197 um
Make signoff                     3 h 53 min, 31.9 GB     3 h 40 min, 31.0 GB
===============================  ======================  ======================

The cell counts by class come from ``scripts/cell_area_classes.py`` on
``6_final.odb``: 10,445 um2 of logic, 6,627 um2 of flops, 768 um2 of
placement repair buffers, 697 um2 of clock tree, 300 um2 of hold buffers
and 289 um2 of clock gates.

Three margins ended narrower than release 1.0's.

* Hold at FF is +2.9 ps, on the scan link from
  ``u_store/u_timing/u_buffer/valid[0]`` to ``word[1][7]/SI``, against
  +3.6 ps on a scan link in r12. Both are scan links, which the tree
  stage's hold repair judges with placement parasitics and a 10 ps margin;
  the ECO does not repair hold.
* Clock slew at TT is 48.4 ps at a history read-copy entry's clock pin,
  against 43.4 ps, and skew rose from 73.5 ps to 89.7 ps. The register
  arrival spread at SS is 96.1 ps on the final database (clock report),
  against 77 ps in r12, with the 32 new suspend-group gates and the 10 new
  increment lane gates among 1,101 gates.
* The VSS drop is 0.80%, against 0.74%, at a clock leaf buffer in the
  middle of the datapath band, in a die 1.2% narrower with the same strap
  count per gap.

3 Worst paths
=============

The worst functional paths of sign-off at SS and FF are given below.

======  =====  ==========  ====================================================================
Check   Corner Slack       Path
======  =====  ==========  ====================================================================
Setup   SS     +11.963 ps  ``u_store/u_coef/u_copies/read_pointer[0]`` to
                           ``u_store/u_coef/accumulated[5]`` (accumulate loop)
Hold    SS     +17.021 ps  ``u_beat_pipe/g_tag[5].held[19]`` to
                           ``u_increment/g_increment[1].iq_rows[28]/SI`` (scan link)
Setup   FF     +169.34 ps  ``ldpc_ready`` to ``u_egress/port_beat[132]``
Hold    FF     +2.895 ps   ``u_store/u_timing/u_buffer/valid[0]`` to ``word[1][7]/SI``
                           (scan link)
======  =====  ==========  ====================================================================

The path report on the final database with the flow's extraction
(``make final-paths``) gives the accumulate loop +12.0 ps, SRAM read to
register +94.2 ps, SRAM inputs +83.3 ps (estimates on the typical SRAM
view) and the ports +17.2 ps.

4 Goals
=======

Power met its goal at 80.3 mW against 89.7 mW. The pilot-only increment
and the suspend groups took the logic from 59.6 mW to 44.1 mW, and the
clock tree's share from 15.6 mW to 12.4 mW. Synthesized cells (127,575
against 118,000) and cell area (19,280 um2 against 18,000 um2) missed
theirs after this first attempt. In the synthesized netlist 13,034 cells
are inverters, most of them on flop outputs, since the kit's flops have
only an inverted output, and 10,029 are buffers that synthesis adds for
fanout before placement. Those two are the next attempts, with the clock
step of run r15 for the hold buffers. Each stands in ``signoff/pending``
with its figure.

5 Sign-off with the corrected pending list
==========================================

The second sign-off run, on the same build with the power row removed from
``signoff/pending``, ended as follows::

    OPEN  goals        5 of 7 items passed, 0 s
    SIGNOFF OPEN usrx (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Everything that failed is on the pending list: synthesized cells and cell
area. Release 1.1 is therefore not signed off, and release 1.0 remains the
signed-off release.

.. image:: r14_route.png
   :width: 600
