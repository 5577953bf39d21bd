#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Scan shift simulation of usrx in Verilator
# ----------------------------------------------------------------------------

set -uo pipefail

# tests/scan/broken_chain.sh makes two bad copies of a netlist, one with two
# links of a chain swapped and one with the clock pin of a scan flop tied
# low. This script printed FAIL on both, the first from the trace and the
# second from the simulation.

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -s -m "${1:-$root/build/flow/results/asap7/usrx/base/6_final.v}")
cd "$root"

build=${SCAN_BUILD:-build/scan}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
threads=4

fail() {
  echo "scan: $*"
  echo "FAIL"
  exit 1
}

for tool in yosys openroad verilator make c++; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$build"

# ============================================================================
# Stitch report
# ============================================================================
# The flow writes it under reports/ beside results/. A netlist from
# elsewhere is traced without it unless SCAN_REPORT names one.
if [ -z "${SCAN_REPORT+set}" ]; then
  SCAN_REPORT=""
  beside=$(dirname "$netlist" | sed 's#/results/#/reports/#')/scan_chains.txt
  [ -f "$beside" ] && SCAN_REPORT=$beside
fi
if [ -n "$SCAN_REPORT" ]; then
  [ -f "$SCAN_REPORT" ] || fail "no stitch report $SCAN_REPORT"
  echo "scan: stitch report $SCAN_REPORT"
else
  echo "scan: no stitch report, chains from the netlist alone"
fi

# ============================================================================
# Cell models
# ============================================================================
# The clock gates have no function in the Liberty, so yosys skips them and
# tb/models supplies the one the netlist uses.
script=$build/cells.ys
: > "$script"
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    liberty=$(ls "$platform"/lib/NLDM/asap7sc7p5t_"${group}"_"${vt}"_SS_nldm_*.lib* 2> /dev/null | tail -n 1)
    [ -n "$liberty" ] || fail "no $group $vt Liberty in $platform"
    echo "read_liberty -ignore_miss_func $liberty" >> "$script"
  done
done
echo "write_verilog -noattr $build/cells.v" >> "$script"
yosys -q -l "$build/cells.log" -s "$script" > /dev/null 2>&1 || fail "yosys failed, see $build/cells.log"

# ============================================================================
# Chains
# ============================================================================
start=$SECONDS
SCAN_NETLIST=$netlist SCAN_BUILD=$build SCAN_REPORT=$SCAN_REPORT PLATFORM_DIR=$platform \
  openroad -no_splash -threads "$threads" -exit tests/scan/scan_trace.tcl > "$build/trace.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  grep -E '^(scan trace|chain |FAIL)|Error' "$build/trace.log"
  [ "$(tail -n 1 "$build/trace.log")" = FAIL ] || echo "FAIL"
  exit 1
fi
grep '^scan trace' "$build/trace.log"
echo "scan: traced in $((SECONDS - start)) s"

# ============================================================================
# Simulation
# ============================================================================
# The dataflow optimizer and C++ optimization cost more build time on this
# netlist than the seconds of simulation that they save.
start=$SECONDS
rm -rf "$build/obj"
verilator --binary --timing --top-module scan_tb -j "$threads" --threads 1 -fno-dfg \
  -MAKEFLAGS "OPT_FAST=-O0" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -Mdir "$build/obj" -I"$build" \
  "$build/cells.v" "$build/physical.v" tb/models/*.sv "$netlist" tests/scan/scan_tb.sv \
  > "$build/verilator.log" 2>&1 || fail "verilator failed, see $build/verilator.log"
echo "scan: built in $((SECONDS - start)) s"

start=$SECONDS
"$build/obj/Vscan_tb" > "$build/simulation.log" 2>&1
status=$?
echo "scan: simulated in $((SECONDS - start)) s"
grep -E '^(chain |PASS|FAIL|%Error)' "$build/simulation.log"
last=$(grep -E '^(PASS|FAIL)$' "$build/simulation.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != PASS ]; then
  [ "$last" = FAIL ] || echo "FAIL"
  exit 1
fi
