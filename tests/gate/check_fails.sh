#!/bin/bash
# Each gate-level check fails on a copy of the netlist with one fault.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath "${1:-$root/build/gate_dev/netlist.v}")
scratch=${GATE_FAILS:-$root/build/gate_dev/fails}
# chain listing of the netlist's build folder
chains=$(dirname "$netlist")/scan_chains.txt
[ -f "$chains" ] || chains=$root/build/hillerod_sdm/scan_chains.txt
mkdir -p "$scratch"
cd "$root"
failures=0

expect() {
  local fault=$1 check=$2 message=$3 log="$scratch/$1.log" start=$SECONDS options=()
  [ "$check" = scan_shift.py ] && options=(--chains "$chains")
  if ! python3 tests/gate/spoil_netlist.py "$fault" "$netlist" "$scratch/$fault.v" --chains "$chains" > "$log" 2>&1; then
    echo "FAIL $fault: could not make the faulty copy"
    failures=$((failures + 1))
    return
  fi
  if GATE_WORK="$scratch/$fault" python3 "tests/gate/$check" "$scratch/$fault.v" "${options[@]}" >> "$log" 2>&1; then
    echo "FAIL $fault: $check passed"
    failures=$((failures + 1))
  elif ! grep -q -E "$message" "$log"; then
    echo "FAIL $fault: $check failed without '$message'"
    failures=$((failures + 1))
  else
    echo "ok   $fault ($((SECONDS - start)) s): $(grep -m1 -E "$message" "$log")"
  fi
}

expect chain_cut scan_shift.py "^chain  5: .*FAIL$"
expect scan_enable scan_shift.py "^chain  9: .*FAIL$"
expect crossing_swapped scan_shift.py "^chain +[0-9]+: .* shifts from .*, listed after "
expect output_x xstart.py "^  UNKNOWN sts_rate_hi"
expect hi_chain_reset xstart.py "^  UNKNOWN core clock"
expect glitch switch.py "core clock phases shorter than the limit"
expect hi_never_enabled switch.py "no switch to clk_hi measured"
expect hold_late switch.py "switches over 8 clk_sys cycles: [^;]*to clk_hi[^;]*to clk_sys"

if [ "$failures" -ne 0 ]; then
  echo "check_fails: $failures of 8 faults not caught"
  exit 1
fi
echo "check_fails: all 8 faults caught"
