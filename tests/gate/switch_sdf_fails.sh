#!/bin/bash
# The rate switch check with delays must fail on a copy of the netlist whose
# two clock gate enables are swapped, and on one whose hold drops late.
# Arguments: the netlist, then the --corner options of switch_sdf.py.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST --corner ss SDF SLEWS --corner ff SDF SLEWS"
  exit 2
fi
netlist=$(realpath "$1")
shift
scratch=$(realpath -m "${GATE_FAILS:-$root/build/gate_dev/fails}")
mkdir -p "$scratch"

# the corner files as absolute paths, since the check runs from the checkout
arguments=()
for argument in "$@"; do
  if [ -e "$argument" ]; then
    arguments+=("$(realpath "$argument")")
  else
    arguments+=("$argument")
  fi
done
cd "$root"
failures=0

expect() {
  local fault=$1 expected=$2 log="$scratch/$1.sdf.log" start=$SECONDS
  if ! python3 tests/gate/spoil_netlist.py "$fault" "$netlist" "$scratch/$fault.v" > "$log" 2>&1; then
    echo "FAIL $fault: could not make the faulty copy, see $log"
    failures=$((failures + 1))
    return
  fi
  if GATE_WORK="$scratch/$fault" python3 tests/gate/switch_sdf.py "$scratch/$fault.v" "${arguments[@]}" >> "$log" 2>&1; then
    echo "FAIL $fault: switch_sdf.py passed, see $log"
    failures=$((failures + 1))
  elif ! grep -q -E "$expected" "$log"; then
    echo "FAIL $fault: switch_sdf.py failed for another reason, see $log"
    tail -1 "$log"
    failures=$((failures + 1))
  else
    echo "ok   $fault ($((SECONDS - start)) s): $(grep -m1 -E "$expected" "$log" | cut -c1-400)"
  fi
}

# any finding on the design's behaviour, and none of the tool runs
expect enables_swapped "gate-switch-sdf FAIL: .*(under the minimum pulse width|no switch to clk_(hi|sys) measured|over 8 \
clk_sys cycles|STALLED|tones taken|deframer beats,|sts_rate_hi rose)"
# the late hold in both directions at both corners
expect hold_late "gate-switch-sdf FAIL: .*ff: switches over 8 clk_sys cycles: [^;]*to clk_hi[^;]*to clk_sys.*ss: switches \
over 8 clk_sys cycles: [^;]*to clk_hi[^;]*to clk_sys"

if [ "$failures" -ne 0 ]; then
  echo "switch_sdf_fails: $failures of 2 faults not caught"
  exit 1
fi
echo "switch_sdf_fails: both faults caught"
