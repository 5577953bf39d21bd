# Ruddock-USRX

Ruddock-USRX is the impulse-gated upstream OFDMA receiver of a DOCSIS 3.1
remote-PHY chip. It sits between the FFT and the LDPC decoders and serves all
sixteen upstream channels, time-shared, at two subcarriers per cycle. Each
beat is equalized with its user's coefficient, sliced, checked for impulse
noise against the user's error-power history, and demapped to six-bit
max-log LLRs. Coefficient, history and timing updates wait for each
minislot's impulse decision. The block is a flat ASAP7 hard macro, `usrx`,
at 1.125 GHz with seven SRAM macros.

<img src="runs/r12_route.png" width="600" alt="usrx routed, run r12: macro row north, datapath band south, clock buffers and gates cyan, SLVT red, M7 reservation strips hatched">

## Targets and measured results

Every figure below comes from run r12, one `make signoff` from a clean
checkout of commit 5b32e37 (RTL d0d480b, frozen), which rebuilt the design
from synthesis to GDS, wrote the hand-off views, ran the whole sign-off and
the project's own checks, and ended in **SIGNOFF PASS** at `usrx`
(runs/r12_signoff.rst). Sign-off times both modes at SS, TT and FF with
extracted parasitics. Paths through the SRAMs are estimates, since their
timing views are typical only. "Bench" figures come from the workload run
of the sign-off, and the sign-off figures are in `runs/signoff.csv`.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 889 ps, slack >= 0 | +11.9 ps, sign-off (-1.5 ps at global route, -22.7 ps before the threshold-swap ECO, flow's extraction); +136.8 ps at TT | 5b32e37, r12 |
| Hold at FF | slack >= 0 | +3.6 ps in both modes, sign-off | 5b32e37, r12 |
| Accumulate loop | one cycle at 889 ps | worst +14.1 ps at SS (path report, final SPEF); within the sign-off slack above | 5b32e37, r12 |
| SRAM read to register | meets 889 ps | +101.3 ps at SS, SRAM inputs +31.5 ps (estimate, typical SRAM view; path report on the final database with the final SPEF and flow SDC, `make final-paths`, not sign-off) | 5b32e37, r12 |
| Uncertainty | 27 ps setup, 8 ps hold | in both mode SDCs, sign-off's sdc check passes | 5b32e37, r12 |
| FFT port budget, west edge | 355 ps in and out | in SDC from the mean clock arrival; port paths within the worst slack above, port-register skew 29.6 ps, sign-off | 5b32e37, r12 |
| LDPC port budget, east edge | 445 ps in and out | as above; worst output +202.1 ps at SS (ldpc_user[7]), sign-off | 5b32e37, r12 |
| Clock tree | one tree, SRAMs with their registers | mean register arrival 359 ps at SS, skew 73.5 ps, port-register skew 29.6 ps (at most 44.5), clock slew 43.4 ps at TT (at most 60), sign-off; SRAMs mean +24.1 ps from the flops at SS, extracted (own clock report) | 5b32e37, r12 |
| Throughput | 2 subcarriers per cycle, no hazard stall | 2.000, 0 stalls, sign-off bench | 5b32e37, r12 |
| Latency | last LLR within 24 cycles | 22 cycles, sign-off bench | 5b32e37, r12 |
| Outline | 3:2, long side east-west, 54% start | frozen at core 277.56 x 183.60 um, die 281.88 x 187.92 um (1.500, 52,971 um2), 53.9% at the floorplan (own floorplan check); 56.9% routed, sign-off | 5b32e37, r12 |
| Signal layers | M1 to M7, one third of M7 free | M2 to M7, nothing above M7 (sign-off); 1,470 of 4,404 M7 tracks free in 14 strips (33.4%) in the layout and the LEF (own floorplan check) | 5b32e37, r12 |
| SLVT share | at most 25% of cells | 2.9% of standard cells (4,000 of 140,255) after the ECO (own floorplan check) | 5b32e37, r12 |
| Static IR drop | 3% per rail | VDD 0.92%, VSS 0.74%, fed at the M8 crossings, sign-off | 5b32e37, r12 |
| Power | no target | 95.7 mW on the workload at TT, of which SRAMs 36.1 mW (estimate), sign-off | 5b32e37, r12 |
| Slew | 320 ps on data pins | 0 pins over, worst 315.4 ps at FF, sign-off | 5b32e37, r12 |
| DRC and LVS | clean | 0 DRC violations, 0 opens and shorts in the metal trace, 0 routing violations, sign-off | 5b32e37, r12 |
| Cells | about 50,000 planned | 131,405 synthesized, 121,109 logic cells without buffers and ties, 141,031 placed, 20,011 um2, sign-off; planned size corrected in the specification, section 13 | 5b32e37, r12 |
| SRAM macros | seven | four coefficient and two history fakeram_256x128, one timing fakeram7_256x32; sign-off's macros check passes | 5b32e37, r12 |
| Scan | full scan, eight chains | eight chains of 2,428 and 2,429 flops, reordered by clock leaf; shift simulation passes on the final netlist | 5b32e37, r12 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20, sign-off | 5b32e37, r12 |
| Coverage | 90% lines and branches | 100% lines, 99.1% branches, sign-off; in CI | 5b32e37, r12 |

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
`signoff/pending` is empty.

Open, and known:

- The planned size of about 50,000 cells is corrected to the synthesized
  count (131,405 cells), since the update side's read copies, write buffers
  and suspend flags need far more than the plan gave them (specification,
  section 13).
- Every figure that rests on the SRAMs' typical-only timing view is an
  estimate: the SRAM read and input margins, the SRAMs' share of the power,
  and the static drop that follows from it.
- The ECO round with new wires (`make eco ECO_REROUTE=1`) closed slew and
  clock slew in run r08 but broke spacing rules, so it is off by default.
- Two sign-off figures are narrow: the worst data slew is 315.4 ps
  against 320 ps at FF, and hold is +3.6 ps at FF, on a scan link into the
  output buffer.
- The worst setup path starts at `u_store/u_coef/memory_tag[9]`, an SRAM
  select bit with 525 loads that placement puts in the coef0 and coef1 pin
  channel. Its place costs that path about 7 ps, and the next paths, from
  ungated registers to gated capture flops clocked up to 94 ps early, lie
  within 0.4 ps of it (runs/r12_signoff.rst).

Runs r01 to r12 are kept in `runs/`. The design has one level, so flat
timing across a hierarchy does not apply. The SDC sets no slew limit on
clock paths, so no clock-slew script of its own is needed.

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
