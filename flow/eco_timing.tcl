# Sign-off modes and corners in one session, on extracted parasitics

# mode names from the SDC names, as in the views
proc eco_modes {} {
  set modes {}
  foreach sdc $::env(ECO_SDCS) {
    set mode [string range [file rootname [file tail $sdc]] [string length $::env(DESIGN)_] end]
    lappend modes $mode $sdc
  }
  return $modes
}

proc eco_scenes {modes} {
  set scenes {}
  foreach {mode sdc} $modes {
    lappend scenes ${mode}_ss ${mode}_ff
  }
  return $scenes
}

# The macros have one view, which both corner lists carry.
proc eco_read_libraries {} {
  foreach lib [lsort -unique [concat $::env(SS_LIBS) $::env(FF_LIBS)]] {
    read_liberty $lib
  }
}

# Scenes are defined ahead of the wire RC, which is set for each scene.
proc eco_define_scenes {modes} {
  foreach {mode sdc} $modes {
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty $::env(SS_LIBS)
    define_scene ${mode}_ff -mode $mode -liberty $::env(FF_LIBS)
  }
  set_parasitics
}

# The rules hold one corner, so SS and FF take the same parasitics, as in the views.
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 routed
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "no routed net was extracted"
  }
}

# Each mode's SDC was written by flow/eco_sdc.tcl with its reference pins
# resolved, because the SDC helper measures the clocks of every scene in the
# session and stops on a clock that the mode being read lacks.
proc eco_read_constraints {modes spef} {
  foreach scene [eco_scenes $modes] {
    read_spef -corner $scene $spef
  }
  foreach {mode sdc} $modes {
    # read_sdc -mode does not switch to a mode that exists already, while a
    # scene of the mode does.
    sta::set_cmd_scene [sta::find_scene ${mode}_ss]
    read_sdc $::env(STAGE_DIR)/eco/$mode.sdc
  }
  foreach scene [eco_scenes $modes] {
    if {[sta::worst_slack_scene $scene max] > 1e-6} {
      error "$scene times no path: its SDC was not read into its mode"
    }
  }
}

# ps
proc eco_time {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc eco_failing {scene side} {
  return [llength [find_timing_paths -scenes $scene -path_delay $side -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]]
}

# {scene {setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing}}
# and electrical counts over every scene
proc eco_figures {modes} {
  set figures [dict create]
  foreach scene [eco_scenes $modes] {
    set row {}
    foreach side {max min} {
      lappend row [eco_time [sta::worst_slack_scene $scene $side]] \
        [eco_time [sta::total_negative_slack_scene_cmd $scene $side]] [eco_failing $scene $side]
    }
    dict set figures $scene $row
  }
  dict set figures electrical [eco_electrical]
  return $figures
}

# pins over their slew, capacitance and fanout limits in some scene
# sta::max_fanout_violation_count crashes with several modes, so the counts
# come from the report.
proc eco_electrical {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} continue
    if {$section ne "" && [string match *VIOLATED* $line]} {
      dict incr counts $section
    }
  }
  return [dict values $counts]
}

proc eco_misses {figures} {
  set misses {}
  dict for {scene row} $figures {
    if {$scene eq "electrical"} {
      lassign $row slew capacitance fanout
      if {$slew + $capacitance + $fanout > 0} {
        lappend misses electrical
      }
      continue
    }
    lassign $row setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing
    if {$setup_failing > 0} {
      lappend misses setup
    }
    if {$hold_failing > 0} {
      lappend misses hold
    }
  }
  return [lsort -unique $misses]
}

proc eco_table {figures} {
  set lines [list [format "%-8s %-6s %9s %10s %7s %9s %10s %7s" mode corner "setup WNS" "setup TNS" failing \
    "hold WNS" "hold TNS" failing]]
  dict for {scene row} $figures {
    if {$scene eq "electrical"} continue
    regexp {^(.*)_(ss|ff)$} $scene -> mode corner
    lappend lines [format "%-8s %-6s %9s %10s %7d %9s %10s %7d" $mode $corner {*}$row]
  }
  lassign [dict get $figures electrical] slew capacitance fanout
  lappend lines "max slew $slew, max capacitance $capacitance, max fanout $fanout pins over their limits"
  return [join $lines "\n"]
}
