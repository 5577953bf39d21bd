.. ----------------------------------------------------------------------------
.. index.rst
.. Table of layout runs of usrx
.. ----------------------------------------------------------------------------

==========
Run table
==========

Every layout run that decided something has a row here and a record beside
this file. Slack is at the slow corner (SS, 0.63 V, 100 C) for setup and the
fast corner for hold, with the functional SDC, ideal clocks and placement
parasitics unless the record says otherwise. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01
     - snapshot before 16c00ed
     - Detailed placement, no timing repair
     - -257.1
     - -265.4
     - -10.2
     - 0 (trial global route)
     - not routed
     - 146,387
     - 17,198 synthesized
   * - r02
     - 22952fc
     - Placement with slow-corner repair
     - -3.6
     - -0.0
     - -11.0
     - not routed
     - not routed
     - 128,266
     - 17,203 synthesized
   * - r03
     - 0a052ad
     - Placement with slow-corner repair, static drop
     - -6.3
     - -0.022
     - -11.4
     - not routed
     - not routed
     - 128,110
     - 17,187 synthesized
   * - r04
     - d0d480b
     - Detailed route clean, GDS, sign-off run: slack, clocks and electrical fail
     - -31.8 (sign-off, extracted); -6.6 at global route
     - -0.20
     - +0.6 (sign-off, FF)
     - 0
     - 0 (40,576 after the first pass)
     - 128,274 placed
     - 17,261 synthesized
   * - r05
     - d0d480b
     - ECO with buffers on routed r04, stopped in detailed route (1.66 M violations in the first pass)
     - +15.6 (ECO estimate before routing)
     - 0.0
     - +10.0 (ECO estimate)
     - not global-routed
     - not finished
     - not measured
     - not measured
   * - r06
     - d0d480b
     - Threshold-swap ECO on routed r04, extraction in the ECO session; GDS and sign-off: wires merged, DRC and LVS fail
     - +12.0 (sign-off)
     - 0.0
     - +0.7 (sign-off, FF)
     - 0
     - 34,042 V1 enclosure markers and more (sign-off)
     - 128,274 placed
     - 19,842 placed
   * - r07
     - d0d480b
     - Threshold-swap ECO on routed r04, GDS, views, sign-off: only slew and clock slew open
     - +12.0 (sign-off)
     - 0.0
     - +0.7 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 128,274 placed
     - 19,842 placed
   * - r08
     - d0d480b
     - ECO with new wires (buffers, clock-leaf moves, hold) on routed r04, other nets held as special wiring, then swaps, GDS, sign-off: slew and clock slew closed, DRC and routing fail on corner and end-of-line spacing
     - +10.8 (sign-off)
     - 0.0
     - +4.1 (sign-off)
     - 0
     - 174 deck markers in 111 windows, 781 in the routing check (sign-off)
     - 128,274 placed and 49 added
     - 19,852 placed
   * - r09
     - d0d480b
     - Detailed route of the whole r08 first-round database with every net routed, stopped in its second pass (5,755 violations after the first, at 47 GB)
     - not measured
     - not measured
     - not measured
     - 0
     - not finished
     - as r08
     - as r08
   * - r10
     - d0d480b, flow 786e232
     - ``make signoff`` from a clean checkout: every stage to GDS, views, sign-off and own checks; SIGNOFF PASS once the two stale pending rows were removed (runs/r10_signoff.rst)
     - +11.9 (sign-off); -1.5 at global route
     - 0.0
     - +3.6 (sign-off, FF)
     - 0
     - 0 (sign-off; 41,422 after the first pass)
     - 141,031 placed
     - 20,011 placed
   * - r11
     - d0d480b, flow ab482b6
     - ``make signoff`` from a clean checkout, detailed route on jemalloc; repeated r10 to global route, stopped in the first pass of detailed route at 33.6 GB (runs/r11_memory.rst)
     - -1.5 at global route, as r10
     - 0.0
     - not measured
     - 0
     - not finished
     - as r10
     - as r10
   * - r12
     - d0d480b, flow 5b32e37
     - ``make signoff`` from a clean checkout at 12 threads, grid V1 thinned: every stage to GDS, views, SIGNOFF PASS in the target itself, own checks pass, detailed route peak 31.9 GB (runs/r12_signoff.rst)
     - +11.9 (sign-off); -1.5 at global route
     - 0.0
     - +3.6 (sign-off, FF)
     - 0
     - 0 (sign-off; 41,422 after the first pass)
     - 141,031 placed
     - 20,011 placed
   * - r13
     - 5b32e37 (r12's build, not rebuilt)
     - Measurement of release 1.0: cells, flops and area per unit, resets by class, power per unit at TT, clock-gate share and enable duty, hold buffers by class and skew, queue occupancy (runs/r13_measure.rst)
     - as r12
     - as r12
     - as r12
     - as r12
     - as r12
     - 141,031 placed
     - 20,011 placed
   * - r14
     - b3d9d4b
     - ``make signoff`` from a clean checkout of release 1.1's RTL and outline at 12 threads: every check and own check passed but goals (synthesized cells and cell area missed, power met with a stale pending row), and SIGNOFF OPEN (28 passed, open: goals) on the same build with that row removed; 3 h 40 min, detailed route peak 31.0 GB (runs/r14_signoff.rst)
     - +12.0 (sign-off); +0.1 at global route
     - 0.0
     - +2.9 (sign-off, FF)
     - 0
     - 0 (sign-off; 38,034 after the first pass)
     - 136,659 placed
     - 19,280 placed
   * - r15
     - r12's placement, flow with flow/cts_balance.tcl
     - Tree stage alone at 4 threads: clock gates delayed by slack; 3,377 hold buffers against 4,669, setup +0.08 ps against -18.86 ps at the stage's end, gated spread 187 ps at SS; left off (runs/r15_cts_balance.rst)
     - +0.08 at the tree stage
     - -0.0002 at the tree stage
     - +7.5 at the tree stage (placement parasitics)
     - not run
     - not run
     - as r12
     - as r12 plus 381 buffers
   * - r16
     - b0d422e RTL, flow of addb458
     - ``make signoff`` of the history mend and the unbuffered synthesis in the outline derived again (272.16 x 181.44 um) at 12 threads: the first global route stopped with GRT-0183 in the stage's repair, and with the 1,801 nets across an SRAM held from that repair (addb458) the run reached sign-off; SIGNOFF FAIL on slew (162 pins at SS, worst 478 ps) on held nets, goals open on cell area; 4 h 12 min, detailed route peak 30.7 GB (runs/r16_signoff.rst)
     - +10.4 (sign-off); -4.7 at global route
     - 0.0
     - +3.3 (sign-off, FF)
     - 0
     - 0 (sign-off; 40,799 after the first pass)
     - 135,103 placed
     - 19,077 placed
   * - r17
     - as r16
     - Reroute ECO (``ECO_REROUTE=1``) on a copy of r16's build: 30 slew buffers and 6 hold buffers, 920 nets routed again; sign-off failed on slew (62 pins at SS, worst 472 ps, the same pins as r16) and on DRC (corner-to-corner and line spacing against held wires, 147 markers) (runs/r17_eco_reroute.rst)
     - +11.3 (ECO swaps)
     - not read
     - not read
     - not run
     - 147 (sign-off)
     - r16 plus 36 buffers
     - not read
   * - r18
     - b0d422e RTL, flow of 1245960
     - ``make signoff`` from a clean clone of 1245960 at 12 threads: the nets held at global route repaired on their routed slew after the stage (52 nets chosen, 105 buffers), only the changed nets routed again, chosen after four trials on r16's global-route database (section 1 of the record); SIGNOFF OPEN, every check passed, only the cell-area goal open (pending); worst data slew 292.2 ps; 4 h 59 min, detailed route peak 30.7 GB (runs/r18_signoff.rst)
     - +10.6 (sign-off); -4.7 at global route
     - 0.0
     - +2.5 (sign-off, FF)
     - 0
     - 0 (sign-off; 40,555 after the first pass)
     - 135,208 placed
     - 19,094 placed
