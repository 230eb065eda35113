#!/bin/bash
# The capture check fails on a period and a hold uncertainty that no layout meets, and on inputs it can't read.
set -u
database=$1
scratch=$2
mkdir -p "$scratch"
failures=0

# one corner of make capture-timing, with the SDC pair of the case's folder
capture_check() {
  local name=$1
  shift
  make --no-print-directory capture-timing CAPTURE_DATABASE="$database" CAPTURE_DIR="$scratch/$name" CAPTURE_CORNERS=ss \
    "$@" > "$scratch/$name.out" 2>&1
}

expect_failure() {
  local name=$1 message=$2
  shift 2
  if capture_check "$name" "$@"; then
    echo "FAIL $name: the check passed"
    failures=$((failures + 1))
  elif ! grep -qE -- "$message" "$scratch/$name.out"; then
    echo "FAIL $name: the check failed without '$message' in $scratch/$name.out"
    failures=$((failures + 1))
  else
    echo "ok   $name: $(grep -hE -m1 -- "$message" "$scratch/$name.out")"
  fi
}

# The capture SDC sources the SHIFT SDC beside it, so each case gets a folder with both.
sdc_pair() {
  local name=$1
  mkdir -p "$scratch/$name"
  cp constraints/hillerod_sdm_shift.sdc constraints/hillerod_sdm_capture.sdc "$scratch/$name/"
}

# A 2000 ps period is shorter than the 4000 ps port budgets, so setup must fail.
sdc_pair short_period
sed -i 's/-period 10000 /-period 2000 /' "$scratch/short_period/hillerod_sdm_shift.sdc"
if ! grep -q -- '-period 2000 ' "$scratch/short_period/hillerod_sdm_shift.sdc"; then
  echo "FAIL short_period: no clk_scan period to cut in the SHIFT SDC"
  exit 1
fi
expect_failure short_period "failed at ss: setup -[0-9]{4,}\.[0-9] ps" \
  CAPTURE_SDC="$scratch/short_period/hillerod_sdm_capture.sdc"

# Every shift path is far shorter than 3000 ps, so hold must fail by more than 1000 ps.
sdc_pair hold_uncertainty
echo 'set_clock_uncertainty -hold 3000 [get_clocks clk_scan]' >> "$scratch/hold_uncertainty/hillerod_sdm_capture.sdc"
expect_failure hold_uncertainty "failed at ss: .*hold -[0-9]{4,}\.[0-9] ps" \
  CAPTURE_SDC="$scratch/hold_uncertainty/hillerod_sdm_capture.sdc"

# a constraint that matches nothing
sdc_pair unmatched
echo 'set_case_analysis 0 [get_pins u_no_such_cell/SE]' >> "$scratch/unmatched/hillerod_sdm_capture.sdc"
expect_failure unmatched "a constraint matches nothing" \
  CAPTURE_SDC="$scratch/unmatched/hillerod_sdm_capture.sdc"

# unreadable parasitics and a missing database
printf '*SPEF "IEEE 1481-1998"\n*DESIGN "hillerod_sdm"\n*D_NET\n' > "$scratch/broken.spef"
expect_failure broken_spef "broken.spef line [0-9]+, syntax error" CAPTURE_SPEF_SS="$scratch/broken.spef"
expect_failure missing_database "no database" CAPTURE_DATABASE="$scratch/missing.odb"

exit $failures
