.. ----------------------------------------------------------------------------
.. r04_route.rst
.. Clock tree, routing and GDS of the frozen RTL
.. ----------------------------------------------------------------------------

==================================================
r04: Clock tree, routing and GDS, RTL d0d480b
==================================================

This run took the RTL of commit d0d480b, the frozen RTL, from synthesis to
GDS on 8 threads. Synthesis, floorplan and placement used the flow SDC
before commit 3ba6b77, which left ``scan_mode`` free and timed ``scan_en``
at the functional period. The clock tree, global route and detailed route
used the SDC and scripts of commit 3ba6b77 and later, run stage by stage
(``do-cts``, ``do-5_1_grt``, ``do-route``) from the placed database.

Placement
=========

After placement repair the path report gives::

    setup slack        -1.9 ps  slow
    hold slack        -11.5 ps  fast
    failing              13 endpoints
    SRAM read        margin, worst    215.0 ps
    SRAM input       margin, worst     26.5 ps
    cells            128274  SLVT 918 (0.7%)

Clock tree
==========

The first trials built the stock tree on the r03 database and on this one,
and read the tree before repair at SS with M5 wire resistance. The stock
tree builder put the clock gates on a macro tree of their own and padded
the register tree with six delay buffers. Large gated branches (the write
buffers, 548 and 552 flops) were then clocked up to 267 ps ahead of the
flops that launch their enables, and the worst gating check read -174 ps.
``-no_insertion_delay`` removed the padding but left every gated flop about
140 ps behind the ungated ones, and ``-balance_levels`` changed nothing.

Cloning every gate to at most 20 sinks before the tree made each gated
branch one or two buffers deep, and the builder then balanced the two
trees. The SRAM clock pins, on buffers of their own one level above the
nearest register leaf, landed 17 ps after the flops' mean.

=====================================  ===================  ===================  ===================
Tree, before repair (SS)               Ungated flops (ps)   Gated flops (ps)     Clock gates (ps)
=====================================  ===================  ===================  ===================
Stock (413 gates)                      443 to 557           386 to 543           222 to 456
``-no_insertion_delay``                280 to 372           353 to 532           277 to 370
Gates cloned, 1,085 gates              370 to 450           353 to 457           270 to 375
=====================================  ===================  ===================  ===================

The first repair on the cloned tree found 9,068 failing endpoints, most of
them from ``rst_n`` through the test bypass of the reset synchronizer.
The flow SDC left ``scan_mode`` free, so rst_n reached every flop's reset
at the functional period (-232 ps). The flow SDC now holds ``scan_mode`` at
0 and takes the setup of ``scan_en`` out of the functional period, since
both are shift-mode paths that sign-off times in its shift mode.

With that SDC, repair on the tree added 15,146 hold buffers and left hold
at -59 ps. 14,236 endpoints missed hold, nearly all of them scan-in pins
whose chain neighbour sat on another clock leaf. Reordering each chain by
clock leaf after the tree cut the leaf changes along the chains from
14,498 to 3,061.

=====================================  =============  =============  ==============
Clock tree stage, after repair         Setup (ps)     Hold (ps)      Hold buffers
=====================================  =============  =============  ==============
Chains in placement order              -17.3          -59.1          15,146
Chains reordered by clock leaf         -14.9          +10.0          4,122
=====================================  =============  =============  ==============

The clock report of the repaired tree (``scripts/clock_report.tcl``,
placement parasitics) gives::

    corner         slow  4_cts.odb
    flops           19430 pins, insertion  353.0 /  400.9 /  456.9 ps (min / mean / max), spread 103.9 ps
    gates            1085 pins, insertion  270.2 /  321.8 /  375.1 ps (min / mean / max), spread 104.9 ps
    srams               7 pins, insertion  383.2 /  418.2 /  446.7 ps (min / mean / max), spread  63.5 ps
    corner         fast  4_cts.odb
    flops           19430 pins, insertion  210.3 /  237.6 /  282.5 ps (min / mean / max), spread  72.2 ps

Sign-off's equivalence, structure, crossing and gate-level simulation
checks passed on this database (``--only``), so the cloned gates and the
reordered chains keep the synthesized function.

Global route
============

The first global route had no overflow, but after ``repair_design`` its
worst path read -545.8 ps (1,982 endpoints), and repair left it at -253 ps
after 1,080 passes. The router had kept long nets on M2 and M3. With
resistance-aware layer assignment the same database read -41.6 ps before
repair (1,097 endpoints), and repair ended at -6.6 ps with 172 hold
buffers::

    Total          6337405       1416500           22.35%             0 /  0 /  0
    final |  5 | 644 | 176 | 4 | 32 | +0.1% |  -6.589 |  -703.0 |  -6.6 | 2 | u_demapper/g_axis[1].metric_1[22]/D
    [INFO ANT-0002] Found 0 net violations.

Detailed route
==============

Detailed routing started from the global-route database on 8 threads. Its
first pass took 51 minutes and 42.6 GB at peak, and ended with 40,576
violations, most of them end-of-line keep-outs, rechecks and shorts on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    Metal Spacing       89      0    879      0   2278      0    365
    Short                0      2   2608     71    577     17    151
    eolKeepOut           0      0  12126      0    935      0    831

The later passes brought the count to 5,182, 3,473, 101, 1 and 0, and
detailed routing ended clean after 3 h 31 min (27 h of CPU), with no
antenna violation. The final report stage then wrote 6_final.odb, the
netlist and the SPEF. With that SPEF (OpenRCX, one extraction) and the flow
SDC, both corners loaded, the routed design reads -31.8 ps of setup slack
(TNS -0.20 ns) and -0.4 ps of hold. The GDS and the whole sign-off run had
not been read when this record was written.

.. figure:: r04_cts.png

   The clock-tree database of r04: flops blue, clock buffers and gates
   cyan, SLVT cells red, reserved M7 strips hatched.

.. figure:: r04_route.png

   The routed database of r04 (6_final.odb), same colours.
