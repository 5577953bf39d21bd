# Ruddock-USRX

Ruddock-USRX is the impulse-gated upstream OFDMA receiver of a DOCSIS 3.1
remote-PHY chip. It sits between the FFT and the LDPC decoders and serves all
sixteen upstream channels, time-shared, at two subcarriers per cycle. Each
beat is equalized with its user's coefficient, sliced, checked for impulse
noise against the user's error-power history, and demapped to six-bit
max-log LLRs. Coefficient, history and timing updates wait for each
minislot's impulse decision. The block is a flat ASAP7 hard macro, `usrx`,
at 1.125 GHz with seven SRAM macros.

<img src="runs/r18_route.png" width="600" alt="usrx routed, run r18: macro row north, datapath band south, clock buffers and gates cyan, SLVT red, M7 reservation strips hatched">

## Targets and measured results

Release 1.0 is the signed-off release. Its figures come from run r12, one
`make signoff` from a clean checkout of commit 5b32e37 (released as commit
ea7d71f), which ended in **SIGNOFF PASS** (runs/r12_signoff.rst). Release
1.0 has a known fault in the history update, described below.

The release 1.1 work recovers area and power with the same function, ports
and macros (specification, section 14), and mends that fault. Its design
of record is commit 1245960. Run r18, one `make signoff` from a clean
checkout of that commit, passed every check and every own check and ended
in **SIGNOFF OPEN**, with only the cell-area goal open, as
`signoff/pending` lists (runs/r18_signoff.rst). So the mended design is
not signed off, and release 1.0 remains the signed-off release. Runs r14
and r16 are in their records. Sign-off times both modes at SS, TT and FF
with extracted parasitics. Paths through the SRAMs are estimates, since
their timing views are typical only. "Bench" figures come from the
workload run of the sign-off.

| Target | Requirement | Release 1.0: 5b32e37, r12 | Release 1.1 work: 1245960, r18 |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 889 ps, slack >= 0 | +11.9 ps, sign-off | +10.6 ps, sign-off |
| Hold at FF | slack >= 0 | +3.6 ps in both modes, sign-off | +2.5 ps in both modes, sign-off |
| Accumulate loop | one cycle at 889 ps | +14.1 ps at SS (path report, final SPEF) | +10.6 ps at SS (path report, final database) |
| SRAM read to register | meets 889 ps | +101.3 ps at SS, SRAM inputs +31.5 ps (estimate, path report) | +100.5 ps, SRAM inputs +104.4 ps (estimate, path report) |
| Uncertainty | 27 ps setup, 8 ps hold | in both mode SDCs, sign-off's sdc check passes | as release 1.0, sdc check passes |
| FFT port budget, west edge | 355 ps in and out | in SDC from the mean clock arrival, port-register skew 29.6 ps, sign-off | port-register skew 29.6 ps (at most 44.5), sign-off |
| LDPC port budget, east edge | 445 ps in and out | worst output +202.1 ps at SS (ldpc_user[7]), sign-off | within the worst slack, sign-off |
| Clock tree | one tree, SRAMs with their registers | skew 73.5 ps, clock slew 43.4 ps at TT (at most 60), sign-off | skew 88.6 ps, clock slew 53.5 ps at TT (at most 60), sign-off |
| Throughput | 2 subcarriers per cycle, no hazard stall | 2.000, 0 stalls, sign-off bench | 2.000, 0 stalls, sign-off bench |
| Latency | last LLR within 24 cycles | 22 cycles, sign-off bench | 22 cycles, sign-off bench |
| Outline | 3:2, long side east-west, 54% start | die 281.88 x 187.92 um (52,971 um2), 53.9% at the floorplan; 56.9% routed | die 272.16 x 181.44 um (49,381 um2), 54.7% at the floorplan; 58.8% routed (cell and macro area over the core, sign-off figures) |
| Signal layers | M1 to M7, one third of M7 free | M2 to M7; 1,470 of 4,404 M7 tracks free (33.4%) | M2 to M7; 1,428 of 4,253 M7 tracks free (33.6%) |
| SLVT share | at most 25% of cells | 2.9% after the ECO (own floorplan check) | 1.4% (own floorplan check) |
| Static IR drop | 3% per rail | VDD 0.92%, VSS 0.74%, sign-off | VDD 1.06%, VSS 0.73%, sign-off |
| Power, release 1.1 goal | 89.7 mW at TT on the workload | 95.7 mW, of which SRAMs 36.1 mW (estimate), sign-off | **80.7 mW**, goal met; clock 12.4 mW, SRAMs 36.1 mW (estimate), sign-off |
| Slew | 320 ps on data pins | worst 315.4 ps at FF, sign-off | worst 292.2 ps at SS, 0 pins over at every corner, sign-off |
| DRC and LVS | clean | 0 DRC violations, 0 opens and shorts, 0 routing violations, sign-off | 0 DRC violations, 0 opens and shorts, 0 routing violations, sign-off |
| Synthesized cells, release 1.1 goal | 118,000 | 131,405 | **117,633**, goal met |
| Cell area, release 1.1 goal | 18,000 um2 | 20,011 um2, 141,031 placed cells | 19,094 um2, goal missed (pending); 135,208 placed cells |
| SRAM macros | seven | four coefficient and two history fakeram_256x128, one timing fakeram7_256x32 | as release 1.0 |
| Scan | full scan, eight chains | eight chains of 2,428 and 2,429 flops; shift simulation passes | eight chains of 2,272 and 2,273 flops; shift simulation passes |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20, sign-off | 29 of 30, 18 of 20, sign-off |
| Coverage | 90% lines and branches | 100% lines, 99.1% branches, sign-off | 100% lines, 99.1% branches, sign-off |

## Release 1.0

Release 1.0 is commit ea7d71f (tag `v1.0` where the tag was kept), which
completes its record,
runs/r12_release.rst. Its design and views are those of run r12, built
from commit 5b32e37. The commits between the two change documents and
records, and the unit in which the stage-usage report prints memory. The
one command that rebuilds it from a clean checkout is

    make signoff

which runs every stage at the 12 threads that `flow/flow.mk` pins. Release
1.0 stays buildable from its own commit: in a fresh clone, check out
ea7d71f, link `build/` to an empty folder and run `make signoff` there.
Its GDS and SPEF carry the time they were written, so a rebuild compares
them by the content digest that `scripts/manifest.py` now gives beside the
plain one. In r12
it took 3 h 53 min on the 15-core machine with 47 GiB, with a peak of
31.9 GB in detailed route, under the 38 GB bound that the target
checks. `signoff run signoff/usrx.toml --release` on that build ended in
SIGNOFF PASS with nothing open (runs/r12_release.rst), and the views are
listed with their checksums in runs/r12_manifest.rst. The integration notes
(doc/integration.rst) give what chip integration needs to place, route,
power and time the block.

Closed: the specification, interface and design review; the bit-exact
model; the full-size RTL, frozen at d0d480b; the testbench with nine runs,
which passes with mutants and coverage at their bars; constraints per mode;
the frozen outline; placement; a clock tree with cloned clock gates, SRAM
branches, registers moved off nets that drive tree buffers, and leaf-ordered
scan chains; routing with slew repaired at a margin before it; a
threshold-swap ECO on the routed database (`flow/eco.tcl`); GDS, the
hand-off views, their read-back and manifest; and the whole sign-off with
the project's own checks (scan shift simulation, four-state simulation,
floorplan and LEF check, clock report, stage time and memory).
`signoff/pending` was empty for release 1.0.

Open, and known:

- Release 1.0 updates the history H(u, b) after a minislot whose
  subcarriers are all null, as if it were clean with a sum of zero, so
  that enough of them bring H to its floor and the user and band are then
  erased until software rewrites H. The specification, section 5.9, leaves
  H unchanged after such a minislot, and the RTL from commit b0d422e does
  so; release 1.0 is not rebuilt with the mend. The integration notes,
  section 11, say what the top can do.
- The planned size of about 50,000 cells is corrected to the synthesized
  count (131,405 cells), since the update side's read copies, write buffers
  and suspend flags need far more than the plan gave them (specification,
  section 13).
- Every figure that rests on the SRAMs' typical-only timing view is an
  estimate: the SRAM read and input margins, the SRAMs' share of the power,
  and the static drop that follows from it.
- The ECO round with new wires (`flow/eco_reroute.tcl`, `make eco
  ECO_REROUTE=1`) closed slew and clock slew in run r08 but broke spacing
  rules, so it is off by default and outside CI. Run r18's layout does not
  use it; it last ran at commit addb458 (run r17).
- Two sign-off figures are narrow: the worst data slew is 315.4 ps
  against 320 ps at FF, and hold is +3.6 ps at FF, on a scan link into the
  output buffer.
- The worst setup path starts at `u_store/u_coef/memory_tag[9]`, an SRAM
  select bit with 525 loads that placement puts in the coef0 and coef1 pin
  channel. Its place costs that path about 7 ps, and the next paths, from
  ungated registers to gated capture flops clocked up to 94 ps early, lie
  within 0.4 ps of it (runs/r12_signoff.rst).

Runs r01 to r18 are kept in `runs/`. The design has one level, so flat
timing across a hierarchy does not apply. The SDC sets no slew limit on
clock paths, so no clock-slew script of its own is needed.

## Release 1.1 work

Closed: the measurement of release 1.0 (run r13), the plan and its review
(specification, section 14; design review, P1 to P8), the RTL changes with
ports and update side cycle-identical to release 1.0 with the history mend
(`make trace`), the outline derived again at 54% and frozen
(`make outline`), and run r14, which met every target and the power goal
(80.3 mW against 89.7 mW).

Since run r14, the history mend (commit b0d422e) and synthesis without
synthesis buffers (commit 2bfc328) have landed. ABC mapped about 10,000
fanout buffers and synthesis 417 port buffers that timing-driven global
placement removed before it placed anything, so they counted in the
synthesized cells (now 117,633 against the goal of 118,000) and in the area
that sized the outline, which is derived again at 272.16 x 181.44 um
(specification, sections 12 and 14.6).

Nets that cross an SRAM are held from the repair at global route and
repaired on their routed slew after it (specification, section 12.2). Run
r18 is the layout of this design.

Open:

- Cell area, 19,094 um2 in run r18 against the goal of 18,000 um2, stands
  in `signoff/pending` with its classes and the attempts made.
- Hold at FF (+2.5 ps in r18) and clock slew (53.5 ps at TT, limit 60 ps)
  ended narrower than release 1.0's (+3.6 ps, 43.4 ps), and the VDD drop
  is 1.06% against 0.92%, in a die 6.8% smaller. The hold path of r18 was
  not traced.
- The integration notes still describe release 1.0's views, since release
  1.1 is not released.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `usrx` |
| `model/` | Bit-exact reference model in Python |
| `tb/` | Self-checking top-level testbench and simulation models |
| `tests/` | Vector generator and generated cases, model checks, four-state check, scan shift simulation, bad-view cases |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | Synthesis, floorplan, power grid, scan, placement, clock and ECO scripts on OpenROAD-flow-scripts |
| `scripts/` | Floorplan and scan check, path and clock reports, stage usage, view read-back and manifest, layout picture |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, verification plan, integration notes, design review |
| `runs/` | Run table, records and manifests |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`) and the ASAP7 kit,
Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout's
Python module (`$PYTHON_EXE`) for the GDS read-back, Python 3 with pytest,
and Debian's `libjemalloc2`, which detailed route preloads.

## Test command

CI runs `bash .ci/run`, which installs pytest, checks the model, regenerates
the vectors, runs the four-state check and
`signoff run signoff/usrx.toml --only lock,design,bench,mutants,coverage`, and takes
the design through global placement with the floorplan check, its failing
cases and `signoff run --early` on the placed database.
