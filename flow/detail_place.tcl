# Legal placement
source flow/load.tcl
load_stage 3_3_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage "detailed placement"
save_stage 3_4_placed.odb
