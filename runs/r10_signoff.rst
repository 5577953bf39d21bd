.. ----------------------------------------------------------------------------
.. r10_signoff.rst
.. make signoff from a clean checkout, and the sign-off run on its result
.. ----------------------------------------------------------------------------

=====================================================================
r10: make signoff from a clean checkout, RTL d0d480b, flow 786e232
=====================================================================

``make signoff NUM_CORES=12`` ran in a fresh clone of commit 786e232, with
an empty build folder, and rebuilt every stage from synthesis to GDS, the
hand-off views, the whole sign-off run and the project's own checks. The
RTL is the frozen RTL of commit d0d480b. The commits after 786e232 up to
this record change documents only. Against r04 and r07 the flow adds two
changes (specification, section 12.2): the tree stage moves registers off
nets that also drive tree buffers, and slew and capacitance are repaired
with margins of 20% and 10% at placement and global route.

The target ran 4 h 00 min on 12 threads and failed on one item: the sign-off
run ended in SIGNOFF FAIL only because both rows of ``signoff/pending``
(data slew and clock slew of r07) no longer had anything failing under them
("nothing fails under the pending row: remove the row"). Every other check
of that run passed, and so did the project's own checks. With the two rows
removed, ``signoff run signoff/usrx.toml -j 12 --record`` on the same
results, from a checkout with the locked limits beside it, ended in
SIGNOFF PASS, and its figures are in ``runs/signoff.csv``; r07's are in its
record's table (runs/r06_eco_swap.rst) and in that file as of commit
4a74792.

1 Stages
========

==========================  ===========  ==================================================
Stage                       Time         Result
==========================  ===========  ==================================================
Synthesis                   4 min        131,405 cells
Floorplan, grid             3 min        53.9% at the floorplan
Placement and its repair    11 min       setup -11.2 ps SS, hold -10.9 ps FF (path report)
Clock tree and repair       8 min        2 registers moved, 4,669 hold buffers; setup
                                         -18.9 ps, hold +10.0 ps (placement estimate)
Global route and repair     21 min       no overflow; 170 slew buffers in 98 nets at a
                                         20% margin; setup -1.5 ps after legalization
Detailed route              2 h 35 min   41,422 violations after the first pass, 0 after
                                         the ninth; peak 48.8 GB
Fill, extraction, ECO       4 min        setup -22.7 to +12.0 ps by 199 threshold swaps,
                                         hold +3.6 ps (OpenRCX, flow SDC)
Finish, GDS, views          8 min        GDS, LEF, Liberty at SS and FF, netlist, SPEF,
                                         SDC of both modes
Sign-off run                21 min       26 passed, 2 failed on stale pending rows
Own checks                  12 min       all pass
==========================  ===========  ==================================================

The tree stage moved ``u_egress/port_beat[147]`` onto the register net
1.4 um away, and gave ``u_store/u_coef/memory_tag[9]``, 63.8 um from the
nearest register-only net, a buffer of its own beside that net's driver.
The detailed route's violations after each pass were 41,422, 4,970, 3,223,
90, 18, 16, 15, 15 and 0.

The two misses of r07 and what closed them:

==============================  ==================  ==================  ===========================================
Figure (sign-off)               r07                 r10                 Fix
==============================  ==================  ==================  ===========================================
Data slew over 320 ps (SS/FF)   38 / 58 pins        0 / 0 pins          slew repaired at a 20% margin before routing
Worst data slew, FF             423.6 ps            315.4 ps
Clock slew, TT (limit 60 ps)    70.7 ps, 2 pins     43.4 ps, 0 pins     registers moved off nets that drive tree
                                                                        buffers, at the tree stage
Setup, func, SS                 +12.0 ps            +11.9 ps
Hold, FF                        +0.7 ps             +3.6 ps
==============================  ==================  ==================  ===========================================

2 Sign-off
==========

The run with ``--record`` judged the same database, GDS and netlist.

===========  =======  ===============================================================
Check        Verdict  Figure
===========  =======  ===============================================================
lock         pass     2 of 2 items
placement    pass     taps within 12.4 um, placement legal
size         pass     121,109 logic cells, buffers and ties aside (at most 150,000)
slack        pass     setup func SS +11.9 ps, hold FF +3.6 ps in both modes
electrical   pass     slew: worst 315.4 ps at FF against 320 ps, 0 pins over
clocks       pass     clock slew 43.4 ps at TT (at most 60), port-register skew
                      29.6 ps at SS (at most 44.5)
ir           pass     VDD 0.87%, VSS 0.60% (at most 3%)
power        pass     95.74 mW on the workload, func, TT
drc          pass     258 rules, no marker
lvs          pass     0 opens, 0 shorts, 294 ports labelled
routing      pass     0 opens, 0 shorts, 0 violations, nothing above M7
others       pass     bench, design, structure, grid, coverage, equiv, crossings,
                      parasitics, corners, macros, gatesim, exceptions, constrained,
                      sdc, rtl, mutants, goals, record
===========  =======  ===============================================================

Frozen, rebuilt, antenna (the kit has no antenna rules), levels (one level)
and faults had nothing to judge. The worst setup path runs from
``u_store/u_coef/memory_tag[9]``, the register that the tree stage gave a
buffer of its own, to ``u_store/u_coef/memory_field[8]``; the worst hold
path is a scan link into the output buffer. Paths through the SRAMs are
estimates, since their timing views are typical only.

3 Own checks
============

The floorplan check passed every item (utilization 53.9% at the floorplan,
outline 1.500, macro row and orientation, pin channels of 28.2 um, pin
sides, 19,430 scan flops in eight chains of 2,428 and 2,429, SLVT 4,000 of
140,255 standard cells or 2.9%, and 1,470 of 4,404 M7 tracks free in 14
strips, in the layout and in the LEF). The scan shift simulation of the
final netlist pushed its pattern through all eight chains. The four-state
simulation passed. The clock report on the tree stage's database
(``4_cts.odb``, placement parasitics, run after the target with the
commands of ``make clock-report``) gave a flop insertion of 374.2 to 461.4 ps at SS
(mean 419.5) and SRAMs 37.5 ps after the flops' mean. On the final database,
with the final SPEF, it gives::

    corner   slow  6_final.odb
    flops    19430 pins, insertion 339.0 / 383.7 / 415.9 ps (min / mean / max), spread 76.9 ps
    gates     1085 pins, insertion 258.8 / 305.9 / 332.8 ps, mean -77.8 ps from the flops
    srams        7 pins, insertion 394.5 / 407.8 / 422.3 ps, mean +24.1 ps from the flops
    corner   fast  6_final.odb
    flops    19430 pins, insertion 203.9 / 228.1 / 253.1 ps, spread 49.2 ps
    srams        7 pins, insertion 242.7 / 254.4 / 267.0 ps, mean +26.3 ps from the flops

The path report (``make final-paths``: ``scripts/report_paths.tcl`` on
``6_final.odb`` and ``6_final.sdc`` with the final SPEF read for both
corners, run after the target) gives the same setup and hold slack as sign-off, and the
SRAM and loop margins, which rest on the SRAMs' typical-only view::

    setup slack        11.9 ps  slow
    hold slack          3.6 ps  fast
    accumulate       margin, worst     14.1 ps
    SRAM read        margin, worst    101.3 ps
           101.3  u_store/coef0/u_ram/rd_out[51] -> u_store/u_coef/memory_field[19]$_DFF_P_/D
    SRAM input       margin, worst     31.5 ps
            31.5  u_ingress/user_c1[6]$_DFF_P_/QN -> u_store/coef0/u_ram/addr_in[7]

4 Notes
=======

The worst data slew, 315.4 ps at FF, is 1.4% under the limit, and the
worst hold, +3.6 ps at FF, is small; both are sign-off figures on
extracted parasitics, with nothing held back.

.. figure:: r10_route.png

   The routed database of r10 (6_final.odb): flops blue, clock buffers
   and gates cyan, SLVT cells red, reserved M7 strips hatched.
