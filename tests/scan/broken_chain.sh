#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# broken_chain.sh
# Scan check on netlists with a scan fault
# ----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -s -m "${1:-$root/build/flow/results/asap7/usrx/base/6_final.v}")
cd "$root"

build=build/scan/broken
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$build"
[ -f "$netlist" ] || { echo "broken chain: no netlist $netlist"; exit 1; }

# The swapped links must fail in the trace, before any simulation, and the
# stuck clock in the simulation, which alone can see it.
failures=0
for fault in swap clock; do
  case $fault in
    swap)  expected='^scan trace: .* scan flops are in no chain' ;;
    clock) expected='^chain .* FAIL .* bits wrong' ;;
  esac

  BROKEN_FAULT=$fault BROKEN_NETLIST=$netlist BROKEN_OUTPUT=$build/$fault.v PLATFORM_DIR=$platform \
    openroad -no_splash -threads 4 -exit tests/scan/broken_chain.tcl > "$build/$fault.copy.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "broken chain: $fault copy not written, see $build/$fault.copy.log"
    failures=$((failures + 1))
    continue
  fi
  grep '^broken chain' "$build/$fault.copy.log"

  SCAN_BUILD=$build/$fault SCAN_REPORT="" bash tests/scan/run.sh "$build/$fault.v" > "$build/$fault.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && [ "$(tail -n 1 "$build/$fault.log")" = FAIL ] && grep -q -E "$expected" "$build/$fault.log"; then
    grep -E "$expected" "$build/$fault.log"
    echo "broken chain: $fault fails as it must"
  else
    echo "broken chain: $fault not caught, see $build/$fault.log"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
