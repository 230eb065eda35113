# Slew repair of the local ECO on extracted wires
# slew_limit, set_design_slew_limit, drive_of, larger_master and dont_use are
# copies of those in flow/eco_fixes.tcl, which is an input of the closing
# ECO's content stamp: moving them into one file would run the closing ECO
# again.

# The slew limit of the worst pin, as the timing reads it (the kit's 320 ps).
proc slew_limit {} {
  with_output_to_variable report {
    report_check_types -max_slew
  }
  foreach line [split $report "\n"] {
    if {[regexp {^\S+\s+([0-9.]+)\s+[-0-9.e]+\s+[-0-9.e]+ \((VIOLATED|MET)\)} $line -> limit]} {
      return $limit
    }
  }
  error "no slew limit in the report:\n$report"
}

proc set_design_slew_limit {limit} {
  set saved [sta::cmd_scene]
  foreach {mode sdc} $::modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_ss]
    set_max_transition $limit [current_design]
  }
  sta::set_cmd_scene $saved
}

# pins over a share of the limit in some scene, with their worst slew; the
# real limit is set again afterwards
proc slew_over {limit share} {
  set_design_slew_limit [expr {$limit * $share}]
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set_design_slew_limit $limit
  set pins [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+([-0-9.e]+)\s+[-0-9.e]+ \(VIOLATED\)} $line -> name slew]} {
      if {![dict exists $pins $name] || $slew > [dict get $pins $name]} {
        dict set pins $name $slew
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "unread slew report line: $line"
    }
  }
  return $pins
}

proc dont_use {name} {
  foreach pattern $::env(FLOW_DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# drive strength from a cell name: x1 is 1, x1p5 1.5, xp33 0.33, x12f 12
proc drive_of {name} {
  if {![regexp {x(p?)([0-9]+)(?:p([0-9]+))?f?_ASAP7} $name -> fraction whole tenths]} {
    return ""
  }
  if {$fraction ne ""} {
    return "0.$whole"
  }
  return [expr {$tenths eq "" ? double($whole) : double("$whole.$tenths")}]
}

# the next stronger drive of the same cell and Vt, with the same pins; the
# area does not order them (XNOR2x1 is larger than XNOR2x2)
proc larger_master {name} {
  if {![regexp {^(.+?)(x[p0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $name -> base drive suffix]} {
    return ""
  }
  set current [lindex [get_lib_cells */$name] 0]
  set strength [drive_of $name]
  set ports [lsort [lmap port [get_lib_pins -of_objects $current] {get_name $port}]]
  set best ""
  foreach cell [get_lib_cells */${base}x*_$suffix] {
    set other [get_name $cell]
    if {![regexp "^${base}x\[p0-9\]+f?_$suffix\$" $other] || [dont_use $other]} continue
    if {[lsort [lmap port [get_lib_pins -of_objects $cell] {get_name $port}]] ne $ports} continue
    set other_strength [drive_of $other]
    if {$other_strength > $strength && ($best eq "" || $other_strength < $best_strength ||
        ($other_strength == $best_strength && [get_property $cell area] < $best_area))} {
      set best $other
      set best_strength $other_strength
      set best_area [get_property $cell area]
    }
  }
  return $best
}

proc signal_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    if {$net ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Pins over ECO_SLEW_MARGIN_PCT under the limit are repaired, since the nets
# are routed again. A driver is sized up one step a round. A driver with a clock pin, whose new
# size would move its clock pin, or with no larger size gets a buffer in front
# of the loads over the limit, at their centre. The extracted wire stays on a
# net whose driver is only resized, so the next round reads it as routed; a
# net that loses loads to a buffer is timed without its wire until the report
# stage extracts the route. Returns the changed cells and the nets to route
# again.
proc repair_local_slew {rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  set nets {}
  set index 0
  set limit [slew_limit]
  set share [expr {1.0 - $::env(ECO_SLEW_MARGIN_PCT) / 100.0}]
  set margin "[format %.0f [expr {$share * 100}]]% of the limit"
  for {set round 1} {$round <= $rounds} {incr round} {
    set over [slew_over $limit $share]
    puts "slew round $round: [dict size $over] pins over $margin"
    if {![dict size $over]} break
    set drivers [dict create]
    dict for {name slew} $over {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        puts "slew: $name ([format %.1f $slew] ps) is a port, left as it is"
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} {
        puts "slew: $name ([format %.1f $slew] ps) has no single driver in the block, left as it is"
        continue
      }
      set key [get_full_name $driver]
      if {![dict exists $drivers $key]} {
        dict set drivers $key [list $driver $net {}]
      }
      if {[get_property $pin direction] eq "input"} {
        lassign [dict get $drivers $key] driver net loads
        dict set drivers $key [list $driver $net [concat $loads [list $pin]]]
      }
    }
    dict for {key entry} $drivers {
      lassign $entry driver net loads
      set iterm [sta::sta_to_db_pin $driver]
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        puts "slew: net [get_full_name $net] is driven by the macro [$inst getName], left as it is"
        continue
      }
      set clocked [$master isSequential]
      foreach term [$master getMTerms] {
        if {[$term getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      set larger [expr {$clocked ? "" : [larger_master [$master getName]]}]
      if {$larger ne ""} {
        replace_cell [get_full_name [$driver instance]] $larger
        lappend cells [$inst getName]
        lappend nets {*}[signal_nets $inst]
        puts "slew: [$inst getName] [$master getName] -> $larger (net [get_full_name $net])"
        continue
      }
      if {![llength $loads]} {
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
      }
      set x 0.0
      set y 0.0
      foreach load $loads {
        set box [[[sta::sta_to_db_pin $load] getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set n [llength $loads]
      set old_net [$iterm getNet]
      set buffer [insert_buffer -load_pins $loads -buffer_cell $::env(ECO_SLEW_BUFFER) \
        -location [list [expr {$x / $n / $dbu}] [expr {$y / $n / $dbu}]] \
        -buffer_name eco_local_slew_buf_[incr index] -net_name eco_local_slew_net_$index]
      set buffer_inst [sta::sta_to_db_inst $buffer]
      lappend cells [$buffer_inst getName]
      lappend nets [$old_net getName] {*}[signal_nets $buffer_inst]
      puts "slew: [get_full_name $net] ([$master getName] driver[expr {$clocked ? ", clocked" : ""}]), $n loads\
        behind [$buffer_inst getName]"
    }
  }
  set left [dict size [slew_over $limit $share]]
  if {$left} {
    puts "slew: $left pins still over $margin after $rounds rounds"
  }
  return [list [lsort -unique $cells] [lsort -unique $nets]]
}
