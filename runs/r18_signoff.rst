.. ----------------------------------------------------------------------------
.. r18_signoff.rst
.. make signoff with the held nets repaired on their routed slew
.. ----------------------------------------------------------------------------

==================================================================
r18: make signoff with the held nets repaired on their routed slew
==================================================================

Run r18 is one ``make signoff`` from a fresh clone of commit 1245960 with an
empty build folder linked under ``/var/cache``, at the pinned 12 threads.
Its RTL is that of commit b0d422e with the history mend, its netlist and
outline those of run r16. The flow differs from r16's only after the
stage-end of global route: ``flow/grt_release.tcl`` repairs the nets whose
routes miss the slew bar, which ``flow/grt_hold.tcl`` had held from the
stage's repair. The clone was not moved while the run went on.

1 Trials on r16's global-route database
======================================

Cause: run r16 failed on data slew at 162 pins, all traced ones on nets
that ``flow/grt_hold.tcl`` holds from the global-route stage's repair. With
the global-route parasitics of r16's stage-end database, the held nets
carried 277 pins over 320 ps (worst 507.5 ps) against 276 violations in
the whole design, so the held nets carry the miss. Four repairs were tried
on that database before the run, each in the stage's end hook. The first
two ran the whole stage again on a copy of r16's build at 12 threads, the
last two in a session of their own at 3 threads. No layout picture exists
of them: the first two stopped before the stage wrote its database, and the
last two wrote none.

1. repair_design on the global-route parasitics, then a full route
   (commit 1f11c96). The resizer reroutes each net it changes inside the
   net's bounding box, and the stage stopped as in r16::

       [ERROR GRT-0183] Net u_store/u_coef/net25450: heap underflow during 3D maze routing.

2. The chosen nets repaired on the placement estimate at one margin (the
   largest that any net asked for, up to 85%), then a full route each
   round. The full route moved nets that had been clean, and the second
   round was worse than the first::

       grt_release: round 1: 498 pins on 52 nets over 288.0 ps (limit 320.0 ps), worst 507.5 ps at u_store/u_coef/u_copies/_8487_/B; ...
       grt_release: round 2: 383 pins on 63 nets over 288.0 ps (limit 320.0 ps), worst 1081.0 ps at u_store/u_coef/_4224_/A2; ...

   A version with a fixed 50% margin and a full route each round read 20
   nets over 288 ps after the first round and 37 (worst 583.7 ps) after the
   second, with setup at -91.0 ps. Its log was not kept.

3. One 85% margin for every chosen net, with only the changed nets routed
   again. Slew was met (one net left at 302.0 ps, none over 320 ps), but
   setup fell from -4.7 ps to -99.9 ps, since nets that needed little got
   as many buffers as the worst.

4. A margin for each net from its ratio of estimated to routed slew, nets
   of equal margin repaired together, only the changed nets routed again
   (commit 1245960). After one round 3 nets were over 288 ps, the worst
   316.7 ps, none over 320 ps, and setup stayed at -4.7 ps (TNS -8.7 ps)::

       worst slack max -4.7
       grt_release: round 2: 7 pins on 3 nets over 288.0 ps (limit 320.0 ps), worst 316.7 ps at u_store/coef0/u_ram/wd_in[54]; 0 slew and 0 capacitance violations

   The same hook run inside the stage on the copy of r16's build gave the
   numbers that run r18 then repeated (section 3).

2 Placement and clock tree
==========================

Up to the tree stage the run repeats r16: placement repair ended at
-4.66 ps, and the tree stage inserted 1,590 hold buffers.

3 Global route
==============

The stage ran as in r16 up to its end: 1,801 nets held, 0 overflow, setup
-4.7 ps after its repair and 218 hold buffers. The hook then read, with
the global-route parasitics::

    grt_release: 1801 nets released
    grt_release: round 1: 498 pins on 52 nets over 288.0 ps (limit 320.0 ps), worst 507.5 ps at u_store/u_coef/u_copies/_8487_/B; 276 slew and 0 capacitance violations

The placement estimate read 15% to 90% of these nets' routed slew. Each
net was given the slew margin that its ratio asks for, from 50% to 85% in
steps of 5%, and repair_design ran on each group of equal margin with every
other net held. It inserted 105 buffers on 47 nets and resized 16 cells.
Only the changed nets were routed again, without a stop::

    worst slack max -4.7
    grt_release: round 2: 4 pins on 2 nets over 288.0 ps (limit 320.0 ps), worst 316.7 ps at u_store/coef0/u_ram/wd_in[54]; 0 slew and 0 capacitance violations

The two nets left over 288 ps drive write-data pins of coef0 (299.2 ps and
316.7 ps on the route, 88 ps on the estimate). Rounds 2 and 3 changed
nothing on them, and both stay under the 320 ps limit. The hook took
6 min 22 s, and the stage 33 min 49 s at a peak of 4.7 GB.

4 Detailed route and sign-off
=============================

Detailed route ended clean after 3 h 02 min at a peak of 30.7 GB (r16:
2 h 37 min); its violations after each pass were 40,555, 4,754, 2,764, 65,
9, 9, 1 and 0. Setup on the extracted database read -61.5 ps before the
ECO (r16: -21.9 ps), and the ECO's threshold swaps (191 cells in two
rounds) brought it to +10.6 ps. ``make signoff`` ended as follows, after
4 h 59 min of wall time (the stage table sums to 4 h 53 min)::

    PASS  electrical   13 of 13 items passed, 542 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail cell_area_um2: 19094 (at most 18000) [open: ...]
    SIGNOFF OPEN usrx (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    stage usage: 31 stages, peak 30.7 GB, bound 38 GB, PASS
    make signoff failed: none

Every check passed except the cell-area goal, which ``signoff/pending``
lists: bench, mutants, coverage, equivalence, RTL comparison, gate
simulation, crossings, slack, clocks, sdc, electrical, power, static drop,
routing, DRC and LVS. So did the project's own checks (floorplan and LEF
check at 54.7% starting utilization, clock reports, scan shift simulation
through all eight chains, four-state simulation, stage usage).

Data slew is met at every corner: the worst pin is
``u_store/u_coef/_3226_/B`` at 292.2 ps at SS and ``u_config/_11409_/A``
at 288.3 ps at FF, against 478.3 ps and 485.1 ps in r16. No pin is over
320 ps at any corner or in either mode.

The path report on the final database with the flow's extraction (run by
hand on this build with ``scripts/report_paths.tcl``, as ``make
final-paths`` does) gives the accumulate loop +10.6 ps, SRAM read to
register +100.5 ps, SRAM inputs +104.4 ps (estimates on the typical SRAM
view) and the ports +42.9 ps.

5 Figures
=========

From sign-off unless marked.

===============================  ======================  ======================
Figure                           r16                     r18
===============================  ======================  ======================
Synthesized cells                117,633                 117,633
Placed standard cells            135,103                 135,208
Cell area                        19,077 um2              19,094 um2
Power at TT, total               80.7 mW                 80.7 mW
Setup, SS                        +10.4 ps                +10.6 ps
Hold, FF                         +3.3 ps                 +2.5 ps
Data slew, worst                 485.1 ps (FF, fails)    292.2 ps (SS)
Clock slew, TT                   50.8 ps                 53.5 ps
Clock skew                       89.5 ps                 88.6 ps
Port-register skew, SS           29.7 ps                 29.6 ps
Static drop VDD / VSS            1.07% / 0.72%           1.06% / 0.73%
Wire length                      769,618 um              766,502 um
Make signoff                     4 h 12 min, 30.7 GB     4 h 59 min, 30.7 GB
===============================  ======================  ======================

The slew repair added 105 buffers, and the cell area is 17 um2 over r16's. Hold at FF
narrowed from +3.3 ps to +2.5 ps, and its path was not traced in this run.
Clock slew at TT rose from 50.8 ps to 53.5 ps (limit 60 ps), at the clock
pin of a read copy entry, ``u_store/u_coef/u_copies/g_entry[4].entry_word[13]``.
The cell-area goal stays missed (19,094 um2 against 18,000 um2).

6 What was not done
===================

No views were read back or listed in a manifest, and no release was cut,
since the run did not end in SIGNOFF PASS. Release 1.0 stays the
signed-off release.
