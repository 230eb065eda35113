#!/bin/bash
# The final stage's patch check (flow/patches.tcl) passes on a routed database
# and fails on the same database once extract_parasitics has run in the
# session that saved it, which removes the detailed router's patch shapes.
set -u
database=$1
scratch=${2:-$(dirname "$database")/patch_faults}
mkdir -p "$scratch"
openroad="openroad -no_init -no_splash -exit -threads 4"
failures=0

if PATCH_DATABASE=$database $openroad flow/patches.tcl > "$scratch/clean.log" 2>&1; then
  echo "ok   clean: $(grep 'patch shapes:' "$scratch/clean.log")"
else
  echo "FAIL clean: the check fails on $database (see $scratch/clean.log)"
  failures=$((failures + 1))
fi

cat > "$scratch/extract.tcl" <<TCL
read_db $database
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file \$::env(RCX_RULES)
write_db $scratch/extracted.odb
TCL
if ! $openroad "$scratch/extract.tcl" > "$scratch/extract.log" 2>&1; then
  echo "FAIL extract: could not write the extracted copy (see $scratch/extract.log)"
  exit 1
fi
if PATCH_DATABASE=$scratch/extracted.odb $openroad flow/patches.tcl > "$scratch/extracted.log" 2>&1; then
  echo "FAIL extracted: the check passes on a database without patch shapes"
  failures=$((failures + 1))
elif grep -q "has no patch shapes" "$scratch/extracted.log"; then
  echo "ok   extracted: $(grep 'patch shapes:' "$scratch/extracted.log")"
else
  echo "FAIL extracted: the check stopped for another reason (see $scratch/extracted.log)"
  failures=$((failures + 1))
fi
rm -f "$scratch/extracted.odb"
exit $((failures > 0))
