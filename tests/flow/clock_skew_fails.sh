#!/bin/bash
# The clock check fails once one register's clock is delayed, and once a clock reaches no sink.
set -u
database=$1
scratch=${2:-$(dirname "$database")/clock_faults}
mkdir -p "$scratch"
openroad="openroad -no_init -no_splash -exit -threads 4"
sdc=constraints/hillerod_sdm_func_hi.sdc
delay_buffers=10
failures=0

clock_check() {
  local stage_dir=$1 stage_database=$2 mode_sdc=$3 log=$4
  env STAGE_DIR="$stage_dir" SKEW_DATABASE="$stage_database" SKEW_CORNER=ss SKEW_MODE=func_hi SKEW_SDC="$mode_sdc" \
    $openroad flow/clock_skew.tcl > "$log" 2>&1
}

expect_failure() {
  local name=$1 log=$2
  shift 2
  local message
  for message in "$@"; do
    if ! grep -q -- "$message" "$log"; then
      echo "FAIL $name: no '$message' in $log"
      failures=$((failures + 1))
      return
    fi
  done
  echo "ok   $name: $(grep -m1 'clock check failed' "$log")"
}

# clean tree
# The fault goes on clk_fe, which must pass on its own, so that the test holds
# while the core tree is still being closed.
clock=clk_fe
clock_check "$(dirname "$database")" "$(basename "$database")" "$sdc" "$scratch/clean.log"
grep '^clock func_hi' "$scratch/clean.log"
if ! grep -q "^clock func_hi ss $clock: .*, pass\$" "$scratch/clean.log"; then
  echo "FAIL clean: $clock does not pass on $database"
  exit 1
fi

# The earliest sink of the clock is delayed behind a chain of buffers, so it
# must turn into the latest one and open the skew past its limit.
victim=$(sed -n "/^== $clock in/,/^== /s/^earliest *[-0-9.]* ps *//p" "$scratch/clean.log")
if [ -z "$victim" ]; then
  echo "FAIL delayed_sink: no earliest $clock sink in $scratch/clean.log"
  exit 1
fi
cat > "$scratch/delay_sink.tcl" <<'EOF'
read_db $::env(FAULT_INPUT)
foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}
set pin [sta::find_pin $::env(FAULT_PIN)]
lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
for {set index 0} {$index < $::env(FAULT_BUFFERS)} {incr index} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clock_fault_$index -net_name clock_fault_$index
  set pin [sta::find_pin $::env(FAULT_PIN)]
}
write_db $::env(FAULT_OUTPUT)
EOF
if ! env FAULT_INPUT="$database" FAULT_OUTPUT="$scratch/delayed_sink.odb" FAULT_PIN="$victim" FAULT_BUFFERS=$delay_buffers \
  $openroad "$scratch/delay_sink.tcl" > "$scratch/delay_sink.log" 2>&1; then
  echo "FAIL delayed_sink: could not make the faulty copy"
  exit 1
fi
if clock_check "$scratch" delayed_sink.odb "$sdc" "$scratch/delayed_sink.log"; then
  echo "FAIL delayed_sink: the check passed with $delay_buffers buffers ahead of $victim"
  failures=$((failures + 1))
else
  victim_pattern=$(printf '%s' "$victim" | sed 's/[][\.*^$]/\\&/g')
  expect_failure delayed_sink "$scratch/delayed_sink.log" "$clock skew [0-9.]* ps over 80 ps" "^latest .*  $victim_pattern\$"
fi

# With both gates of the glitch-free mux held off, clk_hi still clocks its own
# enable flops ahead of the muxes, which must not count as sinks.
{ cat "$sdc"; echo 'set_case_analysis 0 [get_pins u_clock_control.u_hi_gate.u_cell/ENA] ;# clk_hi held off'; } > "$scratch/no_sink.sdc"
if clock_check "$(dirname "$database")" "$(basename "$database")" "$scratch/no_sink.sdc" "$scratch/no_sink.log"; then
  echo "FAIL no_sink: the check passed with the clk_hi gate held off"
  failures=$((failures + 1))
else
  expect_failure no_sink "$scratch/no_sink.log" "clk_hi has no sink" 'u_clock_control.hi_chain\$_DFF_PN0_/CLK'
fi

rm -f "$scratch"/*.odb
exit $failures
