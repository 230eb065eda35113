# Global route within M2 to M7, antenna repair and repair on routed wires
source flow/load.tcl
set ::clock_tree_built 1
load_stage 4_3_repair.odb

# test_mode is static, and the flow SDC leaves it free only so that both of
# its values are timed for setup. Its hold checks against clk_scan, at the
# scan clock's AND among others, are not real paths, and hold repair would pad
# nanoseconds onto the port.
set_false_path -hold -from [get_ports test_mode]

# The global router counts about 300 tracks of demand for a wide-rule net on
# the gcell edges beside the net's buffers, whatever the rule's width and
# spacing, against a capacity of 15 to 21. Its congestion passes cannot
# remove that, so they take the rule off one net after another, and each such
# net also loses its clock layers (R08: seven trunk nets, the root net on M5,
# after 3 h 54 min of passes), while an incremental route in the repairs
# below stops on it (GRT-0232). The rule therefore comes off for global
# routing, whose guides hold the trunk on M6 and M7 by the clock layers, and
# goes back on for the detailed router, which draws the wide, spaced wires.
set rule_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rule_nets $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "wide rule off for global routing: [expr {[llength $rule_nets] / 2}] nets"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $::env(STAGE_DIR)/congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_stage "global route"

repair_antennas -iterations 5 -ratio_margin 20
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_final.rpt

estimate_parasitics -global_routing
report_stage "repaired on global routes"

# guides of the wide-rule nets by layer, and the rule back on
set low_layers {}
foreach {net rule} $rule_nets {
  array unset length
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    set length($layer) [expr {[info exists length($layer)] ? $length($layer) : 0}]
    set length($layer) [expr {$length($layer) + max([$box dx], [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  set row {}
  foreach layer [lsort [array names length]] {
    lappend row "$layer [format %.1f $length($layer)]"
  }
  puts "guides of [$net getName] (um): [join $row {, }]"
  $net setNonDefaultRule $rule
}
save_stage 5_1_global_route.odb
