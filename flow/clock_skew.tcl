# Clock insertion and skew of one mode at one corner, over the sinks below the tree roots
source flow/load.tcl

set mode $::env(SKEW_MODE)
set corner $::env(SKEW_CORNER)
if {$corner ni {ss ff}} {
  error "SKEW_CORNER must be ss or ff, not $corner"
}
set insertion_limit 350.0
set skew_limit 80.0

# design, one corner
read_db $::env(STAGE_DIR)/$::env(SKEW_DATABASE)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_cmd_units -time ps

# parasitics
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
} else {
  # Clock nets are routed on the tree's layers only, so they are estimated there.
  set_parasitics
  set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)
  estimate_parasitics -placement
}

# Pin arrivals can only be read once the timing graph exists.
report_worst_slack -max -digits 1

# clock network walk
# What a pin does is looked up once for each library pin. A register or macro
# clock pin ends the walk with its active edge, and any other pin with a
# combinational arc passes the clock on to the arc's output.
proc pin_role {pin} {
  global pin_roles
  set key "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
  if {![info exists pin_roles($key)]} {
    set edge ""
    set outputs {}
    foreach timing_edge [get_timing_edges -from $pin] {
      set role [$timing_edge role]
      if {$role eq "Reg Clk to Q" || $role eq "Latch En to Q"} {
        set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
      } elseif {$role eq "combinational"} {
        lappend outputs [get_property [$timing_edge to_pin] lib_pin_name] [expr {[$timing_edge sense] eq "negative_unate"}]
      }
    }
    set pin_roles($key) [list $edge $outputs]
  }
  return $pin_roles($key)
}

proc net_loads {pin} {
  set loads {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[get_property $other direction] eq "input" && ![$other is_top_level_port]} {
      lappend loads $other
    }
  }
  $iterator finish
  return $loads
}

# register and macro clock pins that a clock reaches
# Each comes with its source, whether the walk passed a mux on the way, whether
# the path inverts, and the pin's active edge.
proc clock_pins {clock muxes} {
  set found {}
  set visited [dict create]
  set frontier {}
  foreach source [get_property $clock sources] {
    foreach load [net_loads $source] {
      lappend frontier [list $load $source 0 0]
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item pin source below inverted
      set name [get_full_name $pin]
      if {[dict exists $visited $name]} continue
      dict set visited $name 1
      lassign [pin_role $pin] edge outputs
      if {$edge ne ""} {
        lappend found [list $pin $source $below $inverted $edge]
        continue
      }
      set cell [get_cells -of_objects $pin]
      set cell_below [expr {$below || [dict exists $muxes [get_full_name $cell]]}]
      foreach {output inverts} $outputs {
        foreach load [net_loads [$cell find_pin $output]] {
          lappend next [list $load $source $cell_below [expr {$inverted ^ $inverts}]]
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_full_name $clock]
  }
  return $names
}

# roots of the three trees: the core clock's OR and the side muxes
set muxes [dict create]
foreach cell [get_cells {u_clock_control.u_*_mux.u_cell u_clock_control.u_core_or.u_cell}] {
  dict set muxes [get_full_name $cell] 1
}
if {[dict size $muxes] != 3} {
  error "found [dict size $muxes] tree roots, expected 3"
}
puts "tree roots: [lsort [dict keys $muxes]]"

# insertion and skew by clock
# Each arrival is taken from the clock's own edge at its port, so an inverting
# tree or a falling-edge sink is measured from the edge that launched it.
if {[llength [all_clocks]] == 0} {
  error "$mode defines no clock"
}
set summary {}
set failures {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set count 0
  set left_out {}
  set arrivals {}
  foreach item [clock_pins $clock $muxes] {
    lassign $item pin source below inverted edge
    set clocks [clock_names $pin]
    if {$clock_name ni $clocks} continue
    set pin_name [get_full_name $pin]
    if {[llength $clocks] > 1} {
      error "$pin_name carries [join $clocks {, }], so its arrival is not one clock's"
    }
    set source_edge $edge
    if {$inverted} {
      set source_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set arrival [expr {[get_property $pin arrival_max_$edge] - [get_property $source arrival_max_$source_edge]}]
    if {!$below} {
      lappend left_out [list $pin_name $arrival]
      continue
    }
    lappend arrivals [list $arrival $pin_name]
    if {$count == 0 || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $pin_name
    }
    if {$count == 0 || $arrival > $latest} {
      set latest $arrival
      set latest_pin $pin_name
    }
    incr count
  }

  puts "== $clock_name in $mode at $corner"
  if {$count == 0} {
    puts "no register or macro clock pin below the tree roots"
    lappend summary [format "%s %s %s: no sink, fails" $mode $corner $clock_name]
    lappend failures "$clock_name has no sink"
  } else {
    set skew [expr {$latest - $earliest}]
    puts [format "sinks below the tree roots: %d" $count]
    puts [format "earliest %7.1f ps  %s" $earliest $earliest_pin]
    puts [format "latest   %7.1f ps  %s" $latest $latest_pin]

    # spread
    set sorted [lsort -real -index 0 $arrivals]
    set quantiles {}
    foreach share {0.01 0.05 0.25 0.5 0.75 0.95 0.99} {
      set index [expr {min($count - 1, int($share * $count))}]
      lappend quantiles [format "%g%% %.1f" [expr {$share * 100}] [lindex $sorted $index 0]]
    }
    puts "arrival quantiles (ps): [join $quantiles {, }]"
    foreach {label first last} [list earliest 0 4 latest [expr {$count - 5}] [expr {$count - 1}]] {
      foreach entry [lrange $sorted [expr {max(0, $first)}] $last] {
        puts [format "  %-8s %7.1f ps  %s" $label [lindex $entry 0] [lindex $entry 1]]
      }
    }
    set verdict pass
    if {$latest > $insertion_limit} {
      set verdict fails
      lappend failures [format "%s insertion %.1f ps over %.0f ps" $clock_name $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
      set verdict fails
      lappend failures [format "%s skew %.1f ps over %.0f ps" $clock_name $skew $skew_limit]
    }
    lappend summary [format "%s %s %s: %d sinks, insertion %.1f ps, skew %.1f ps, %s" \
      $mode $corner $clock_name $count $latest $skew $verdict]
  }
  if {[llength $left_out] == 0} {
    puts "left out: none"
  } else {
    puts "left out, clocked ahead of the tree roots:"
    foreach entry [lsort -index 0 $left_out] {
      puts [format "  %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
    }
  }
}

# verdict
puts "== clock check"
foreach line $summary {
  puts "clock $line"
}
if {[llength $failures] > 0} {
  error "clock check failed: [join $failures {; }]"
}
