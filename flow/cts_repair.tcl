# Setup and hold repair with the built trees, at SS and FF
source flow/load.tcl
set ::clock_tree_built 1
load_stage 4_2_balance.odb

# Clock nets are routed on M6 and M7 from here on, so they are estimated there.
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)

# test_mode is static, and the flow SDC leaves it free only so that both of
# its values are timed for setup. Its hold checks against clk_scan, at the
# scan clock's AND among others, are not real paths, and hold repair would pad
# nanoseconds onto the port.
set_false_path -hold -from [get_ports test_mode]

# scan outputs held low outside test
# Each chain ends on a flop without reset, so a plain port buffer left scan_out
# unknown after reset in the functional modes. An AND with test_mode goes ahead
# of each port buffer.
set block [ord::get_db_block]
set test_mode_net ""
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set test_mode_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$test_mode_net eq ""} {
  error "no port buffer on test_mode"
}
set gate_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
set gated 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set buffer [[$port_net getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan_out\[$index\] is driven by [$buffer getName], not a port buffer"
  }
  set buffer_input [$buffer findITerm A]
  set chain_net [$buffer_input getNet]
  $buffer_input disconnect
  set gated_net [odb::dbNet_create $block scan_port_gated_$index]
  lassign [$buffer getLocation] x y
  set gate [odb::dbInst_create $block $gate_master scan_port_gate_$index]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $gated_net
  $buffer_input connect $gated_net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr gated
}
if {$gated != $::env(SCAN_CHAINS)} {
  error "$gated scan outputs gated, expected $::env(SCAN_CHAINS)"
}
global_connect
estimate_parasitics -placement
report_stage "clock tree"

repair_design -verbose
estimate_parasitics -placement
report_stage "after electrical repair"

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) -verbose
estimate_parasitics -placement
report_stage "after setup repair"

# The macros' inputs need about 58 ps of hold at every corner.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
estimate_parasitics -placement
report_stage "after hold repair"

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage "legal placement"
save_stage 4_3_repair.odb
