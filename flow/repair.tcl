# Electrical and setup repair, with the slow and fast corners loaded
source flow/load.tcl
load_stage 3_2_stitch.odb
estimate_parasitics -placement
report_stage "before repair"

repair_design -verbose
estimate_parasitics -placement
report_stage "after electrical repair"

# Repair stops at a share of the violating endpoints, to bound its run time
# at this size. The worst paths are repaired first either way.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT)

estimate_parasitics -placement
report_stage "after setup repair"
save_stage 3_3_repair.odb
