# One change list for every mode and corner, from the extracted routed block
source flow/load.tcl
source flow/eco_timing.tcl
set ::clock_tree_built 1
set eco_dir $::env(STAGE_DIR)/eco
foreach name {changes.txt before.txt} {
  file delete $eco_dir/$name
}

read_db $::env(STAGE_DIR)/5_2_route.odb
set block [ord::get_db_block]
set modes [eco_modes]
eco_read_libraries
eco_define_scenes $modes

# The resizer and the global router crash on a block with detailed routes
# (grt::GlobalRouter::addDirtyNet), so the repair runs on this session's copy
# without wires and guides. The timing keeps the extracted parasitics, and
# only the nets that the repair changes are estimated from placement.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}

eco_read_constraints $modes $eco_dir/routed.spef
set_dont_use $::env(FLOW_DONT_USE)
est::set_parasitics_src placement

set before [eco_figures $modes]
set table [eco_table $before]
puts "== routed, extracted\n$table"
set misses [eco_misses $before]
puts "misses: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"

# netlist as routed
proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

proc netlist {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [signal_pins $inst]]
  }
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    dict set ports [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] 1
  }
  return [list $cells $ports $nets]
}
lassign [netlist $block] cells_before ports_before nets_before

# slew misses that repair_design leaves
# repair_design judges each net by its own estimate from placement, which
# reads lower than the extracted route: on R10's route it found 10 nets to
# repair where 89 pins were over the limit, and 20 pins stayed over in
# sign-off; on R11's route the worst is a 100 um wire from an AO32x1 to a
# register's D pin.
# So the drivers of the nets that the timing still shows over the limit are
# sized up one drive step a round, and a driver with no larger size gets a
# buffer beside it. Every net so changed then gets one more step, since its
# parasitics are now estimated from placement too.
proc slew_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      error "unread slew report line: $line"
    }
  }
  return [lsort -unique $pins]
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

proc slew_driver {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "slew report names $name, which is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [list [get_full_name [$driver instance]] [get_full_name $net]]
}

proc upsize_or_buffer {block instance net} {
  set inst [$block findInst $instance]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    puts "slew: net $net is driven by the macro $instance, left as it is"
    return 0
  }
  set larger [larger_master $master]
  if {$larger ne ""} {
    replace_cell $instance $larger
    puts "slew: $instance $master -> $larger (net $net)"
    return 1
  }
  incr ::slew_buffers
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  # The buffer takes the driver's place on the net, and the driver a new net
  # to the buffer; the tool appends a number to both names.
  set buffer [insert_buffer -net $net -buffer_cell $::env(ECO_SLEW_BUFFER) -location \
    [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_slew_buf_ \
    -net_name eco_slew_net_]
  puts "slew: $instance ($master, no larger size) buffered by [get_full_name $buffer] (net $net)"
  return 1
}

proc repair_slew_misses {rounds} {
  set block [ord::get_db_block]
  set ::slew_buffers 0
  set touched [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers [dict create]
    foreach name [slew_violators] {
      set driver [slew_driver $name]
      if {$driver eq ""} {
        puts "slew: $name has no single driver in the block, left as it is"
        continue
      }
      dict set drivers {*}$driver
    }
    puts "slew round $round: [dict size $drivers] nets over the limit"
    if {![dict size $drivers]} break
    dict for {instance net} $drivers {
      upsize_or_buffer $block $instance $net
      dict set touched $instance $net
    }
  }
  set left [llength [slew_violators]]
  if {$left} {
    puts "slew: $left pins still over the limit after $rounds rounds"
  }
  # one step of margin on every net that was changed
  dict for {instance net} $touched {
    if {[$block findInst $instance] ne "NULL"} {
      set larger [larger_master [[[$block findInst $instance] getMaster] getName]]
      if {$larger ne ""} {
        replace_cell $instance $larger
        puts "slew margin: $instance -> $larger"
      }
    }
  }
  puts "slew: [dict size $touched] drivers sized up or buffered, $::slew_buffers buffers"
}

# fixes
# Every mode and corner is a scene of this session, so each repair weighs the
# slack of all of them, and a hold buffer keeps the setup margin in every mode.
if {"electrical" in $misses} {
  repair_design -verbose
  repair_slew_misses $::env(ECO_SLEW_ROUNDS)
}
if {"setup" in $misses} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -verbose
}
if {"hold" in $misses} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(ECO_SETUP_MARGIN_PS) -verbose
}
if {[llength $misses]} {
  puts "== repaired, changed nets estimated\n[eco_table [eco_figures $modes]]"
}

# change list
# One line a change, as a Tcl list: new nets and cells first, then new
# masters, pin and port connections, and last the cells and nets removed.
lassign [netlist $block] cells_after ports_after nets_after
set changes {}
dict for {name present} $nets_after {
  if {![dict exists $nets_before $name]} {
    lappend changes [list net $name]
  }
}
set added 0
set resized 0
set removed 0
dict for {name cell} $cells_after {
  lassign $cell master pins
  if {![dict exists $cells_before $name]} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend changes [list cell $name $master $x $y [$inst getOrient]]
    incr added
    set old_pins {}
  } else {
    lassign [dict get $cells_before $name] old_master old_pins
    if {$master ne $old_master} {
      lappend changes [list master $name $master]
      incr resized
    }
  }
  foreach {pin net} $pins {
    if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
      lappend changes [list connect $name $pin $net]
    }
  }
}
dict for {name net} $ports_after {
  if {[dict get $ports_before $name] ne $net} {
    lappend changes [list port $name $net]
  }
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changes [list remove_cell $name]
    incr removed
  }
}
dict for {name present} $nets_before {
  if {![dict exists $nets_after $name]} {
    lappend changes [list remove_net $name]
  }
}
puts "change list: $added cells added, $resized resized, $removed removed, [llength $changes] lines"

set file [open $eco_dir/before.txt w]
puts $file $table
close $file
set file [open $eco_dir/changes.txt w]
foreach change $changes {
  puts $file $change
}
close $file
