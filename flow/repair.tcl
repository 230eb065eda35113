# Electrical and setup repair, with the slow and fast corners loaded
source flow/load.tcl
load_stage 3_2_stitch.odb
estimate_parasitics -placement
report_stage "before repair"

# Nets of over a thousand loads (scan_en after its port buffer) are repaired
# first and alone, with every other net held. In their turn they would come
# last, and each flop resized before then makes the tool estimate and reduce
# the whole net again at both corners, which was most of the stage's run time.
set held {}
foreach net [[ord::get_db_block] getNets] {
  set high_fanout [expr {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1000}]
  if {!$high_fanout && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -verbose
foreach net $held {
  $net setDoNotTouch 0
}

repair_design -verbose
estimate_parasitics -placement
report_stage "after electrical repair"

# Repair stops at a share of the violating endpoints, to bound its run time
# at this size. The worst paths are repaired first either way.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT)

estimate_parasitics -placement
report_stage "after setup repair"
save_stage 3_3_repair.odb
