#!/bin/bash
# The switch time assertion of the clock control must fail the bench's switch
# run on a copy of the RTL whose hold drops late.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=$(realpath -m "${GATE_FAILS:-$root/build/gate_dev/fails}/hold_late_rtl")
log=$scratch/run.log
expected="rate switch to clk_(hi|sys) (took [0-9.]+|still holding [0-9.]+) clk_sys cycles"
mkdir -p "$scratch"
cd "$root"

# faulty copy
# The controller's copy of the hi enable comes from sts_rate_hi, two clk_sys
# flops later, and its copy of the sys enable follows the inverted hi copy
# through two more core flops, as the netlist fault hold_late does.
rm -rf "$scratch/rtl"
cp -r rtl "$scratch/rtl"
sed -i 's/\.d  ({hi_enable, sys_enable}),/.d  ({sts_rate_hi, ~hi_enable_core}),/' "$scratch/rtl/sdm_clock_control.sv"
if ! grep -q '({sts_rate_hi, ~hi_enable_core})' "$scratch/rtl/sdm_clock_control.sv"; then
  echo "FAIL hold_late_rtl: the enable synchronizer's input was not found in sdm_clock_control.sv"
  exit 1
fi

# bench build and switch run
sources=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
sources=${sources//rtl\//$scratch/rtl/}
start=$SECONDS
if ! verilator --binary --timing -j 4 --top-module hillerod_sdm_tb -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --timescale 1ns/1ps --Mdir "$scratch/obj" -CFLAGS -O1 tb/models/*.v $sources > "$scratch/build.log" 2>&1; then
  echo "FAIL hold_late_rtl: verilator failed, see $scratch/build.log"
  exit 1
fi
timeout 900 "$scratch/obj/Vhillerod_sdm_tb" +test=switch > "$log" 2>&1
code=$?
if [ "$code" -eq 0 ] && grep -q "^BENCH PASS$" "$log"; then
  echo "FAIL hold_late_rtl: the switch run passed, see $log"
  exit 1
fi
if ! grep -q -E "$expected" "$log"; then
  echo "FAIL hold_late_rtl: the switch run failed without the assertion (exit $code), see $log"
  tail -3 "$log"
  exit 1
fi

# The first failure stops the run. Past that limit the run goes on, and the
# assertion must fire in both directions.
timeout 900 "$scratch/obj/Vhillerod_sdm_tb" +test=switch +verilator+error+limit+100 > "$scratch/all.log" 2>&1
for direction in clk_hi clk_sys; do
  if ! grep -q -E "${expected//clk_(hi|sys)/$direction}" "$scratch/all.log"; then
    echo "FAIL hold_late_rtl: no assertion on the switch to $direction, see $scratch/all.log"
    exit 1
  fi
done
echo "ok   hold_late_rtl ($((SECONDS - start)) s, exit $code): $(grep -m1 -E "$expected" "$log")"
grep -E "$expected" "$scratch/all.log" | sed 's/^/       /'
