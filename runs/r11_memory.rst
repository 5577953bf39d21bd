.. ----------------------------------------------------------------------------
.. r11_memory.rst
.. Memory of detailed route, and the stopped make signoff of ab482b6
.. ----------------------------------------------------------------------------

==========================================================================
r11: memory of detailed route, make signoff of ab482b6 stopped in routing
==========================================================================

Detailed route peaked at 42.6 GB in r04 (8 threads) and at 48.8 GB in r10
(12 threads), over a machine of 47 GB, so a release machine without swap
could lose the run. This record gives what drives the peak, the probes
that showed it, and run r11, a clean ``make signoff`` of commit ab482b6
that was stopped in detailed route once its memory showed that the first
fix alone would not hold the bound of 38 GB.

1 What the router's log shows
=============================

The router's own memory lines of r10 rise through the first pass and
never come back, and r04 at 8 threads follows the same curve, so the
thread count is not the cause:

========  =====================  =====================
Pass      r04, 8 threads (GB)    r10, 12 threads (GB)
========  =====================  =====================
10%       13.2                   14.2
20%       25.0                   26.1
30%       31.6                   32.7
100%      41.3                   42.5
Peak      42.6                   44.6 (47.7 in pass 2)
========  =====================  =====================

The router (as its source reads) cuts the die into workers of 7 by 7
global-route cells (4 um) and runs them in four checkerboard batches. Every worker of a batch keeps
its nets and its copy of the fixed shapes within 2 um of its box until the
batch ends, and in the first pass a batch is a quarter of the die, 834
workers. The violation count of the log moves only at 30%, 60%, 80% and
100%, where the batches end.

2 Probes
========

The probes ran ``detailed_route -droute_end_iter 1`` on r10's global-route
database (``5_1_grt.odb``) at 12 threads, each stopped early. The glibc
allocator's statistics were read from the running process with gdb
(``malloc_stats``).

==========================  ===============  ===============  ===============
Probe                       10% (GB)         20% (GB)         30% (GB)
==========================  ===============  ===============  ===============
glibc                       13.2             24.9             31.5
jemalloc                    12.8             23.4             8.6
jemalloc, no V1 on rails    8.7              15.3             not run
==========================  ===============  ===============  ===============

Under glibc, 15.1 GB of the 16.8 GB resident at 10% was in use. Just
after the first batch ended, the arenas held 26.7 GB of which 12.2 GB was
in use, so glibc keeps the memory that a batch frees, and the next batch
grows on top of it. jemalloc returns it: the resident size fell to 8.6 GB
when the batch ended, and the violation counts matched glibc's at every
mark, so the routing is the same.

The live set of a batch is the other half. The region query of the
router holds 3,028,959 M1 and 4,410,178 V1 shapes, against 184,741 on M2,
and 4,087,983 of the V1 shapes are the cuts of the grid's M1 to M2 arrays,
which fill every rail end to end. With those arrays removed from a copy of
the database, the live set at 10% and 20% fell by a third.

3 Run r11
=========

Commit ab482b6 pinned 12 threads, froze the outline and ran detailed route
on jemalloc. Its ``make signoff`` in a fresh clone rebuilt every stage to
global route exactly as r10 did (``3_6_place_repaired.odb`` and
``4_cts.odb`` had r10's checksums, and global route printed r10's
figures), and reached detailed route after 57 minutes::

    Completing 20% with 0 violations.
    elapsed time = 00:02:24, memory = 24590.70 (MB).
    Completing 30% with 8025 violations.
    elapsed time = 00:04:26, memory = 9583.90 (MB).
    Completing 50% with 8025 violations.
    elapsed time = 00:09:31, memory = 33611.22 (MB).
    Completing 60% with 15675 violations.
    elapsed time = 00:13:37, memory = 17008.75 (MB).

The resident size of the router at each mark of the first pass, against
r10 on glibc, is given in the following table (the router's own lines).

=========  ==================  ===================
Pass       r10, glibc (GB)     r11, jemalloc (GB)
=========  ==================  ===================
10%        14.2                13.8
20%        26.1                24.6
30%        32.7                9.6
40%        32.5                21.2
50%        35.8                33.6
60%        36.6                17.0
=========  ==================  ===================

The memory now followed the live set, but the second batch alone held
33.6 GB, and in r10 the resident size had grown again in the third batch
and in the second pass. The run was stopped at 60% of the first pass.

4 Fix
=====

Commit 5b32e37 joins the M1 and M2 rails with a V1 cut every 0.54 um
(``add_pdn_connect -cut_pitch``), which leaves 273,716 cuts in place of
4,087,983, and keeps jemalloc. The rails still carry their current in
parallel, since a cell's current reaches a cut within 0.27 um on M1
(specification, section 12.1, step 7). The acceptance run that followed
is recorded in runs/r12_signoff.rst.

.. figure:: r11_grt.png

   The global-routed database of r11 (5_1_grt.odb), the last that it wrote:
   flops blue, clock buffers and gates cyan, SLVT cells red, reserved M7
   strips hatched. Its placement is r10's.
