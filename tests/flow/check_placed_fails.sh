#!/bin/bash
# Each own check passes on the flow's database and fails on a copy with one fault.
set -u
database=$1
floorplan=$(dirname "$database")/2_1_floorplan.json
scratch=$(dirname "$database")/check_faults
mkdir -p "$scratch"
python="openroad -no_splash -python -exit"
failures=0

expect() {
  local name=$1 message=$2
  shift 2
  if "$@" > "$scratch/$name.log" 2>&1; then
    echo "FAIL $name: the check passed"
    failures=$((failures + 1))
  elif ! grep -q "$message" "$scratch/$name.log"; then
    echo "FAIL $name: the check failed without '$message'"
    failures=$((failures + 1))
  else
    echo "ok   $name: $(grep -m1 "$message" "$scratch/$name.log")"
  fi
}

# clean database
if ! $python flow/check_placed.py "$database" --stage stitched --floorplan "$floorplan" > "$scratch/clean.log" 2>&1; then
  echo "FAIL clean: check_placed fails on the flow's database"
  exit 1
fi
if ! $python flow/cell_share.py "$database" > "$scratch/clean_share.log" 2>&1; then
  echo "FAIL clean: cell_share fails on the flow's database"
  exit 1
fi

# one fault each
for fault in pin_side macro_orientation scan_chain no_chain tree_revisit chain_latch supply slvt outline; do
  $python tests/flow/spoil_database.py $fault "$database" "$scratch/$fault.odb" > "$scratch/spoil_$fault.log" 2>&1 \
    || { echo "FAIL $fault: could not make the faulty copy"; failures=$((failures + 1)); }
done
expect pin_side "pin feq_data\[0\] is not on the west edge" \
  $python flow/check_placed.py "$scratch/pin_side.odb" --stage stitched --floorplan "$floorplan"
expect macro_orientation "is R0, expected MX" \
  $python flow/check_placed.py "$scratch/macro_orientation.odb" --stage stitched --floorplan "$floorplan"
expect scan_chain "scan chains, target 16" \
  $python flow/check_placed.py "$scratch/scan_chain.odb" --stage stitched --floorplan "$floorplan"
expect no_chain "0 scan chains, target 16" \
  $python flow/check_placed.py "$scratch/no_chain.odb" --stage stitched --floorplan "$floorplan"
expect tree_revisit "enters tree [a-z_]* a second time" \
  $python flow/check_placed.py "$scratch/tree_revisit.odb" --stage stitched --floorplan "$floorplan"
expect chain_latch "latch spoiled_latch is on the chain" \
  $python flow/check_placed.py "$scratch/chain_latch.odb" --stage stitched --floorplan "$floorplan"
expect supply "/VDD is unconnected" \
  $python flow/check_placed.py "$scratch/supply.odb" --stage stitched --floorplan "$floorplan"
expect outline "die 132.462 x 653.400 um, target" \
  $python flow/check_placed.py "$scratch/outline.odb" --stage stitched --floorplan "$floorplan"
expect slvt "SLVT share" \
  $python flow/cell_share.py "$scratch/slvt.odb"

# utilization against a floorplan record with twice the cell area
python3 -c "import json, sys; plan = json.load(open(sys.argv[1])); plan['cell_area_um2'] *= 2; json.dump(plan, open(sys.argv[2], 'w'))" \
  "$floorplan" "$scratch/floorplan_doubled.json"
expect utilization "target 52%" \
  $python flow/check_placed.py "$database" --stage stitched --floorplan "$scratch/floorplan_doubled.json"

# constraints: one that matches nothing, and resets left without an input delay
check_constraints() {
  local sdc=$1 log=$2
  env FLOW_SDC="$sdc" CHECK_DATABASE="$(basename "$database")" \
    openroad -no_init -exit -threads 4 flow/check_constraints.tcl > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && bash flow/unmatched_constraints.sh "$log"
}
{ cat "$FLOW_SDC"; echo 'set_case_analysis 0 [get_pins u_clock_control.u_system_gate.u_cell/ENA]'; } > "$scratch/unmatched.sdc"
expect unmatched_constraint "a constraint matches nothing" \
  check_constraints "$scratch/unmatched.sdc" "$scratch/unmatched_stage.log"
grep -v 'set_input_delay .*\$reset_ports' "$FLOW_SDC" > "$scratch/no_reset_delay.sdc"
expect unconstrained_endpoint "unconstrained endpoints" \
  check_constraints "$scratch/no_reset_delay.sdc" "$scratch/no_reset_delay_stage.log"

rm -f "$scratch"/*.odb
exit $failures
