# Constraints on the placed, stitched netlist
source flow/load.tcl
load_stage $::env(CHECK_DATABASE)

estimate_parasitics -placement
check_constraints
report_stage "constraints of $::env(CHECK_DATABASE)"
