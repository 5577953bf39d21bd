.. ----------------------------------------------------------------------------
.. r15_cts_balance.rst
.. Clock gates delayed at the tree stage, tried on r12's placement
.. ----------------------------------------------------------------------------

==============================================================
r15: clock gates delayed at the tree stage, on r12's placement
==============================================================

Run r15 tried the clock-tree step of the specification, section 14.5, at
the tree stage alone. It started from r12's placed database (release 1.0),
copied into a build of its own, and ran only the stock ``do-cts`` target at
4 threads, once unchanged as the baseline and once for each version of
``flow/cts_balance.tcl``, hooked into ``flow/cts_repair.tcl`` after the
scan reorder and before repair. The unchanged run wrote a ``4_1_cts.odb``
with r12's checksum, so the baseline is r12. Routing, the ECO and sign-off
were not run.

1 The premise
=============

The plan took the gated registers to be clocked early. At SS with
placement parasitics, the 1,782 ungated registers arrive at a mean of
416.5 ps and the 17,648 gated ones at 419.8 ps, and the gap of single gates
to the ungated mean runs from -30 ps to +36 ps. About 170 gates lead by more
than 10 ps. The 62 ps to 94 ps of run r12's record is the lead of the gates'
own clock pins (mean 340 ps) over their registers (420 ps), seen on the
accumulate loop's paths with the derate. The tree builder also hangs the
ungated registers on a subtree of their own (``clk_regs``), which shares
only the clock port with the gates' subtree, so every path between a gated
and an ungated register carries the full 5% derate on both sides.

A first version delayed each gate whose registers led the ungated mean by
more than 15 ps, never past it. One buffer step adds 23 ps to 36 ps, so it
delayed 48 gates with 24 buffers, and changed little.

2 Delay by slack
================

The second version, the one in ``flow/cts_balance.tcl``, gives a gate one
buffer step (``BUFx4``, the first cell of ``CTS_BUF_LIST``) when that
removes more hold and setup shortfall on the paths between its registers
and the rest than it adds, in up to six rounds. A step is refused if any
setup path that its registers launch would come within one step of zero.
Gates on one driver net that step together share a buffer. It delayed 275
gates with 381 buffers. The gain comes mostly from the registers that
write the SRAMs, whose clock pins are reached about 100 ps after their
write-data registers at FF.

The worst paths that it was judged on are given below.

==============================  ===============  ==============
Endpoint                        Before (slack)   After (slack)
==============================  ===============  ==============
``u_coef/memory_tag[5]/SI``     -68.1 ps hold    +18.7 ps hold
``coef0/wd_in[70]``             -103.5 ps hold   -17.7 ps hold
``u_icg_copy2/ENA``             -462.1 ps setup  -309.9 ps setup
==============================  ===============  ==============

The clock stage of each version is compared in the following table
(``4_cts.odb``, placement parasitics).

=======================================  =================  =================  =================
Figure                                   Baseline (r12)     First version      Second version
=======================================  =================  =================  =================
Hold buffers                             4,669              4,576              3,377
of which on SRAM inputs                  about 2,000        about 1,990        about 290
Worst setup at the end of the stage      -18.86 ps          -14.79 ps          +0.08 ps
Setup TNS, failing endpoints             -643 ps, 113       -494 ps, 106       -0.2 ps, 3
Worst hold                               5.93 ps            2.79 ps            7.53 ps
Gated registers at SS, mean (spread)     419.8 ps (73 ps)   420.8 ps (59 ps)   444.0 ps (187 ps)
Gated registers at FF, mean (spread)     248.2 ps (43 ps)   248.7 ps (35 ps)   262.0 ps (108 ps)
Stage time, peak memory                  8:03, 3.2 GB       9:46, 3.2 GB       17:19, 5.0 GB
=======================================  =================  =================  =================

The stage log of the second version reports 1,824 inserted hold buffers,
while the database holds 3,377 new ``hold*`` instances, and the table
counts the database. Hold buffers on scan links and data pins rose, from
1,538 to 1,849 and from 1,060 to 1,137, while those on SRAM inputs fell.

3 Decision
==========

The step stays off (``USRX_CTS_BALANCE = 0``), and run r14 was built
without it. It widens the spread of the gated registers' arrivals to
187 ps at SS, and no run has shown whether the useful skew survives
extracted parasitics and the derate at sign-off, or what it does to the
port skew. The SRAM clocks, which arrive late at their write-data
registers, are the larger part of its gain, and are better moved at the
SRAM clock buffer of ``flow/cts_repair.tcl``. Both are left for the next
full run.

The picture below is the second version's tree-stage database
(``4_cts.odb``), on r12's placement.

.. image:: r15_cts.png
   :width: 600
