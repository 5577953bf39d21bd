# Ruddock-USRX

Ruddock-USRX is the impulse-gated upstream OFDMA receiver of a DOCSIS 3.1
remote-PHY chip. It sits between the FFT and the LDPC decoders and serves all
sixteen upstream channels, time-shared, at two subcarriers per cycle. Each
beat is equalized with its user's coefficient, sliced, checked for impulse
noise against the user's error-power history, and demapped to six-bit
max-log LLRs. Coefficient, history and timing updates wait for each
minislot's impulse decision. The block is a flat ASAP7 hard macro, `usrx`,
at 1.125 GHz with seven SRAM macros.

![usrx routed, run r10: macro row north, datapath band south, clock buffers and gates cyan, SLVT red, M7 reservation strips hatched](runs/r10_route.png)

## Targets and measured results

`make signoff`, run from a clean checkout of commit 786e232 (run r10, RTL
d0d480b, frozen), rebuilt the design from synthesis to GDS, wrote the
hand-off views and ran the whole sign-off and the project's own checks. The
sign-off run on its result ends in **SIGNOFF PASS** (runs/r10_signoff.rst),
in both modes at SS, TT and FF. Paths through the SRAMs are estimates,
since their timing views are typical only. Each figure names the commit
and run that made it; "bench" figures come from the workload run of the
sign-off; runs are recorded in `runs/`, and the sign-off figures of r10 are
in `runs/signoff.csv`.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 889 ps, slack >= 0 | +11.9 ps, sign-off (-1.5 ps at global route, -22.7 ps before the threshold-swap ECO, flow's extraction); +136.8 ps at TT | 786e232, r10 |
| Hold at FF | slack >= 0 | +3.6 ps in both modes, sign-off | 786e232, r10 |
| Accumulate loop | one cycle at 889 ps | worst +14.1 ps at SS (path report, final SPEF); within the sign-off slack above | 786e232, r10 |
| SRAM read to register | meets 889 ps | +101.3 ps at SS, SRAM inputs +31.5 ps (estimate, typical SRAM view; path report on the final database with the final SPEF and flow SDC, `make final-paths`, not sign-off) | 786e232 (report script 1b07e69), r10 |
| Uncertainty | 27 ps setup, 8 ps hold | in both mode SDCs, sign-off's sdc check passes | 786e232, r10 |
| FFT port budget, west edge | 355 ps in and out | in SDC from the mean clock arrival; port paths within the worst slack above, port-register skew 29.6 ps, sign-off | 786e232, r10 |
| LDPC port budget, east edge | 445 ps in and out | as above; worst output +202.1 ps at SS (ldpc_user[7]), sign-off | 786e232, r10 |
| Clock tree | one tree, SRAMs with their registers | mean register arrival 359 ps at SS, skew 73.5 ps, port-register skew 29.6 ps (at most 44.5), clock slew 43.4 ps at TT (at most 60), sign-off; SRAMs mean +24.1 ps from the flops at SS, extracted (own clock report) | 786e232, r10 |
| Throughput | 2 subcarriers per cycle, no hazard stall | 2.000, 0 stalls, sign-off bench | 786e232, r10 |
| Latency | last LLR within 24 cycles | 22 cycles, sign-off bench | 786e232, r10 |
| Outline | 3:2, long side east-west, 54% start | core 277.6 x 183.6 um, die 281.9 x 187.9 um (1.500), 53.9% at the floorplan (own floorplan check); 56.9% routed, sign-off | 786e232, r10 |
| Signal layers | M1 to M7, one third of M7 free | M2 to M7, nothing above M7 (sign-off); 1,470 of 4,404 M7 tracks free in 14 strips (33.4%) in the layout and the LEF (own floorplan check) | 786e232, r10 |
| SLVT share | at most 25% of cells | 2.9% of standard cells (4,000 of 140,255) after the ECO (own floorplan check) | 786e232, r10 |
| Static IR drop | 3% per rail | VDD 0.87%, VSS 0.60%, fed at the M8 crossings, sign-off | 786e232, r10 |
| Power | no target | 95.7 mW on the workload at TT, of which SRAMs 36.1 mW (estimate), sign-off | 786e232, r10 |
| Slew | 320 ps on data pins | 0 pins over, worst 315.4 ps at FF, sign-off | 786e232, r10 |
| DRC and LVS | clean | 0 DRC violations, 0 opens and shorts in the metal trace, 0 routing violations, sign-off | 786e232, r10 |
| Cells | about 50,000 planned | 131,405 synthesized, 121,109 logic cells without buffers and ties, 141,031 placed, 20,011 um2, sign-off; planned size corrected in the specification, section 13 | 786e232, r10 |
| SRAM macros | seven | four coefficient and two history fakeram_256x128, one timing fakeram7_256x32; sign-off's macros check passes | 786e232, r10 |
| Scan | full scan, eight chains | eight chains of 2,428 and 2,429 flops, reordered by clock leaf; shift simulation passes on the final netlist | 786e232, r10 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20, sign-off | 786e232, r10 |
| Coverage | 90% lines and branches | 100% lines, 99.1% branches, sign-off; in CI | 786e232, r10 |

## Status

RTL freeze is declared at commit d0d480b (specification, section 14).

Closed: the specification, interface and design review; the bit-exact
model; the full-size RTL; the testbench with nine runs, which passes with
mutants and coverage at their bars; constraints per mode; placement; a
clock tree with cloned clock gates, SRAM branches, registers moved off nets
that drive tree buffers, and leaf-ordered scan chains; routing with slew
repaired at a margin before it, a threshold-swap ECO on the routed database
(`flow/eco.tcl`, which closes setup), GDS and the hand-off views. `make
signoff` rebuilt all of it from a clean checkout in 4 hours on 12 threads
(run r10), and the sign-off run on that result passes every check. The
project's own checks (scan shift simulation, four-state simulation,
floorplan and LEF check, clock report) pass on r10. `signoff/pending` is
empty.

Runs r04 to r09 are kept in `runs/`: r07, the earlier design of record,
left data slew and the clock slew of two registers open; r08 and r09 tried
an ECO round with new wires (`flow/eco_reroute.tcl`, `make eco
ECO_REROUTE=1`), which closed both but broke spacing rules, so that round
is off by default. The SDC sets no slew limit on clock paths, so no
clock-slew script of its own is needed. The design has one level, so flat
timing across a hierarchy does not apply.

Known narrow figures on r10: the worst data slew is 315.4 ps against
320 ps at FF, and hold is +3.6 ps at FF.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `usrx` |
| `model/` | Bit-exact reference model in Python |
| `tb/` | Self-checking top-level testbench and simulation models |
| `tests/` | Vector generator and generated cases, model checks, four-state check, scan shift simulation |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | Synthesis, floorplan, power grid, scan, placement and clock scripts on OpenROAD-flow-scripts |
| `scripts/` | Floorplan and scan check, path and clock reports, layout picture |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`) and the ASAP7 kit,
Yosys with its built-in `read_slang`, Verilator, Icarus Verilog and Python 3
with pytest.

## Test command

CI runs `bash .ci/run`, which installs pytest, checks the model, regenerates
the vectors, runs the four-state check and
`signoff run signoff/usrx.toml --only lock,design,bench,mutants,coverage`, and takes
the design through global placement with the floorplan check and
`signoff run --early` on the placed database.
