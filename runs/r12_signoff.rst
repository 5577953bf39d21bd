.. ----------------------------------------------------------------------------
.. r12_signoff.rst
.. Acceptance run, make signoff of 5b32e37 from a clean checkout
.. ----------------------------------------------------------------------------

==================================================================
r12: make signoff from a clean checkout, RTL d0d480b, flow 5b32e37
==================================================================

``make signoff``, with no arguments, ran in a fresh clone of commit 5b32e37
with an empty build folder linked under ``/var/cache``, and with the locked
limits beside the clone, so that sign-off compared the lock. It rebuilt
every stage from synthesis to GDS at the 12 threads that ``flow/flow.mk``
pins, wrote the hand-off views, ran the whole sign-off with ``--record``
and the project's own checks, and ended as follows::

    SIGNOFF PASS usrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    stage usage: 31 stages, peak 30.5 GB, bound 38 GB, PASS
    make signoff failed: none
        Elapsed (wall clock) time (h:mm:ss or m:ss): 3:53:27
        Maximum resident set size (kbytes): 31948852

The RTL is the frozen RTL of commit d0d480b. Against r10 the flow differs
in the changes of the closure work: the thread count pinned in the
Makefile, the outline frozen at r10's figures, detailed route on jemalloc,
the grid's V1 arrays thinned to a cut every 0.54 um (runs/r11_memory.rst),
and the time and memory of every stage kept beside its log. The figures of
``runs/signoff.csv`` are this run's, written by its ``--record``.

1 Stages
========

The elapsed time, CPU use and peak memory of each stage are given in the
following table, printed by ``scripts/stage_usage.py`` from the logs of the
run. The run itself printed the peak as 30.5 GB, since the script then
divided by 1024 twice; it now divides by 10^6, and the figure is 31.9 GB.
The stages that the table omits (the other synthesis, floorplan and
placement steps, fill and the GDS merge) took 1 min 25 s and 1.8 GB at
most.

=======================  ========  ========  =========
Stage                     Elapsed       CPU  Peak (GB)
=======================  ========  ========  =========
Synthesis (1_2_yosys)     0:04:25      100%        0.6
Floorplan (2_1)           0:02:31      296%        1.4
Global placement (3_3)    0:06:25      284%        2.6
Placement repair (3_6)    0:02:04      217%        1.9
Clock tree (4_1_cts)      0:07:57      252%        3.2
Global route (5_1_grt)    0:20:16      426%        4.3
Detailed route (5_2)      2:29:02     1130%       31.9
Extraction (5_4_1)        0:01:08       99%        1.4
ECO swaps (5_4_4)         0:03:01      182%        4.5
Finish (6_report)         0:02:43      169%        4.0
Views (7_views, five)     0:05:09  100-196%        2.3
Sign-off (8_signoff)      0:16:07      918%       16.6
Clock reports (6_clock)   0:02:38      191%        2.5
Sum of the stages         3:49:02                 31.9
=======================  ========  ========  =========

Detailed route peaked at 31.1 GB in its first pass and 31.2 GB in its
second (the router's own lines), against 44.6 and 47.7 GB in r10, and its
time fell from 2 h 35 min to 2 h 29 min. Its violations after each pass
were r10's: 41,422, 4,970, 3,223, 90, 18, 16, 15, 15 and 0.

The clock tree stage and global route took 8 and 20 minutes here, as in
r10, where the earlier build folder of runs r04 to r08 had suggested 49 and
75. Those two figures were gaps between the time stamps of that folder's
output files, and the gaps also held reruns whose logs were overwritten:
its last tree-stage log took 8 min 48 s, and its global-route log is of a
later run that was stopped. r10's and r12's logs show every step of both
stages: the tree stage's repair ran to its end ("Unable to repair all
setup violations", -18.9 ps, 4,669 hold buffers), and global route
inserted 170 slew buffers, closed setup to 0 failing endpoints (+0.075 ps)
and added 97 hold buffers. No stage did less work than it should.

2 Against r10
=============

Placement, the clock tree and global route repeated r10 exactly: the
placed database of r11, built the same way, had r10's checksum, the path
report after placement repair was the same line for line, and the tree
stage moved the same two registers. The ECO started from r10's -22.70 ps
and swapped the same 199 cells to +11.95 ps. Sign-off wrote the same 20
figures to ``runs/signoff.csv`` as r10. The thinner V1 arrays changed only
the static drop, and the GDS and SPEF (see runs/r12_manifest.rst).

====================================  =============  =============
Figure (sign-off)                     r10            r12
====================================  =============  =============
Setup, func, SS                       +11.9 ps       +11.9 ps
Hold, FF, both modes                  +3.6 ps        +3.6 ps
Worst data slew, FF (limit 320 ps)    315.4 ps       315.4 ps
Clock slew, TT (limit 60 ps)          43.4 ps        43.4 ps
Port-register skew, SS (limit 44.5)   29.6 ps        29.6 ps
Static drop, VDD (limit 3%)           0.87%          0.92%
Static drop, VSS (limit 3%)           0.60%          0.74%
Power, workload, TT                   95.74 mW       95.74 mW
Detailed route, peak memory           48.8 GB        31.9 GB
make signoff, wall clock              4 h 00 min     3 h 53 min
====================================  =============  =============

The drop rose because the M1 and M2 rails now share current through a cut
every 0.54 um instead of a full array. The worst point of VSS moved from
the timing SRAM to a clock buffer at (80.1, 102.1) um, 0.74%, well inside
the 3% limit.

3 Sign-off and own checks
=========================

Every check that had something to judge passed (lock 2 of 2, slack 36 of
36, electrical 13 of 13, clocks 10 of 10, ir 2 of 2, drc 3 of 3, lvs 7 of
7, routing 6 of 6, and the rest). The floorplan check passed every item,
the frozen outline among them (53.9% of cells and macros over the frozen
core). The scan shift simulation passed all eight chains (2,428 and 2,429
flops, six inverting and two not), and the four-state simulation passed.
The clock report on the final database with the final SPEF gave::

    corner         slow  6_final.odb
    flops           19430 pins, insertion  339.0 /  383.7 /  415.9 ps (min / mean / max), spread  76.9 ps
    srams               7 pins, insertion  394.5 /  407.8 /  422.3 ps (min / mean / max), mean  +24.1 ps from the flops
    corner         fast  6_final.odb
    flops           19430 pins, insertion  203.9 /  228.1 /  253.1 ps (min / mean / max), spread  49.2 ps

The path report of ``make final-paths``, run after the target on the same
build, gave r10's figures: setup +11.9 ps and hold +3.6 ps, accumulate loop
+14.1 ps, SRAM read +101.3 ps and SRAM input +31.5 ps (the last two are
estimates on the SRAMs' typical-only view).

4 Worst paths
=============

The worst setup and hold paths of the functional mode at each corner, as
sign-off gives them, are listed in the following table.

=====  ======  =========  ==================================================================
Check  Corner  Slack      Path
=====  ======  =========  ==================================================================
Setup  SS      +11.9 ps   u_store/u_coef/memory_tag[9] to u_store/u_coef/memory_field[8]
Setup  FF      +185.9 ps  ldpc_ready to u_ingress/fft_ready
Hold   SS      +20.6 ps   u_beat_pipe/g_packet[9].held[16] to u_output_buffer/g_entry[8]
                          .high_held[39] (scan input)
Hold   FF      +3.6 ps    the same scan link
=====  ======  =========  ==================================================================

The SS setup path starts at an SRAM-select bit of the coefficient tag with
525 loads, 256 of which gate the read data of coef0 and coef1, so global
placement puts the register in the coef0 and coef1 pin channel, 133 um
from bits 0 to 7. No ungated register lies near it, and the tree stage
gives it a buffer of its own. The path runs 253.5 um through 15 cells, the
tag compare, the field select and back, with 47.0 ps of wire delay, to a
gated capture flop clocked 62.3 ps before the launch. Against bit 1, which
sits by the compare and reaches the same endpoint at +19.0 ps, the place of
bit 9 costs about 7 ps, and the next paths (+12.3 ps to +14.6 ps, from bit
1, ``u_hist/working_tag[8]`` and the read pointer of the accumulate loop)
also run from ungated launches to gated captures clocked 62 ps to 94 ps
early. The slack is therefore set by the depth of the compare and select
logic and by the early clock at the gated flops, not by the register's
place. These figures come from a timing session on r10's final database,
which has the same netlist, placement and slack as r12.

What would be tried next:

* Setup at SS: balance the gated branches of the tree against the mean
  register arrival (gated flops now sit 62 ps to 94 ps early), which would
  help the whole plateau of paths at once, at some cost in hold; or give
  the compare its own copy of the tag's select bits, which would lift this
  one path by about 7 ps.
* Hold at FF: the scan link into the output buffer is the narrowest, at
  +3.6 ps. A hold margin at the ECO stage, with a delay cell on such scan
  links only, would widen it without touching functional paths.
* Setup at FF and hold at SS are far from their limits.

5 Notes
=======

The worst data slew, 315.4 ps at FF, is 1.4% under the limit, and hold at
FF is +3.6 ps; both are sign-off figures on extracted parasitics. The
sign-off's DRC deck ran on 111 of the die's 551 windows, as the command
chooses them.

.. figure:: r12_route.png

   The routed database of r12 (6_final.odb): flops blue, clock buffers
   and gates cyan, SLVT cells red, reserved M7 strips hatched.
