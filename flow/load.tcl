# Kit views, corners and parasitics for every OpenROAD stage

proc read_corners {} {
  define_corners ss ff
  foreach lib $::env(SS_LIBS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FF_LIBS) {
    read_liberty -corner ff $lib
  }
}

proc set_parasitics {} {
  source $::env(RC_TCL)
  # The kit estimates clock wires at 51 ohm/um, while the trunk runs on M5 and above.
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

proc load_stage {database} {
  read_db $::env(STAGE_DIR)/$database
  read_corners
  set_parasitics
  read_sdc $::env(FLOW_SDC)
  set_dont_use $::env(FLOW_DONT_USE)
}

proc save_stage {database} {
  global_connect
  write_db $::env(STAGE_DIR)/$database
}

# Unconstrained endpoints and unclocked registers stop the flow.
proc check_constraints {} {
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  }
  puts $report
  if {[regexp {unconstrained endpoints|unclocked register|combinational loop|generated clock} $report]} {
    error "constraints incomplete"
  }
}

proc report_stage {name} {
  puts "== $name"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_design_area
}
