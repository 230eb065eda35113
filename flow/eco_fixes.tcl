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

# A tighter limit in every mode, for finding pins within a margin of the real
# one; the real limit is set again afterwards.
proc set_design_slew_limit {limit} {
  set saved [sta::cmd_scene]
  foreach {mode sdc} $::modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_ss]
    set_max_transition $limit [current_design]
  }
  sta::set_cmd_scene $saved
}

# pins over a share of the limit
proc slew_violators_over {limit share} {
  set_design_slew_limit [expr {$limit * $share}]
  set pins [slew_violators]
  set_design_slew_limit $limit
  return $pins
}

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

# the database cell of a timing name, whose brackets the database escapes
proc db_inst {name} {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    return NULL
  }
  return [sta::sta_to_db_inst $cell]
}

proc upsize_or_buffer {block instance net} {
  set inst [db_inst $instance]
  if {$inst eq "NULL"} {
    error "slew: no cell $instance in the database"
  }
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

proc repair_slew_misses {rounds share} {
  set block [ord::get_db_block]
  set limit [slew_limit]
  set ::slew_buffers 0
  set touched [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers [dict create]
    foreach name [slew_violators_over $limit $share] {
      set driver [slew_driver $name]
      if {$driver eq ""} {
        puts "slew: $name has no single driver in the block, left as it is"
        continue
      }
      dict set drivers {*}$driver
    }
    puts "slew round $round: [dict size $drivers] nets over [format %.0f [expr {$share * 100}]]% of the limit"
    if {![dict size $drivers]} break
    dict for {instance net} $drivers {
      upsize_or_buffer $block $instance $net
      dict set touched $instance $net
    }
  }
  set left [llength [slew_violators_over $limit $share]]
  if {$left} {
    puts "slew: $left pins still over [format %.0f [expr {$share * 100}]]% of the limit after $rounds rounds"
  }
  # one step of margin on every net that was changed
  dict for {instance net} $touched {
    if {[db_inst $instance] ne "NULL"} {
      set larger [larger_master [[[db_inst $instance] getMaster] getName]]
      if {$larger ne ""} {
        replace_cell $instance $larger
        puts "slew margin: $instance -> $larger"
      }
    }
  }
  puts "slew: [dict size $touched] drivers sized up or buffered, $::slew_buffers buffers"
}

# long nets
# A long net's routed slew changes with each full route: in R11 a 102 um net
# from an AO32x1 to a byte0 register of the RS decoder read 278 ps before the
# ECO and 404 ps after it, 48% more. A net that spans more than
# ECO_LONG_NET_UM between its pins and whose slew is over ECO_LONG_NET_SLEW_PCT
# of the limit, which leaves room for that change, gets a buffer halfway
# between its driver and the centre of its loads, where it has at most
# ECO_LONG_NET_LOADS loads and a driver weaker than the buffer. A buffer
# tree's net of 25 loads behind a BUFx16f, so buffered, took FUNC_HI at SS
# from +13.1 to -29.8 ps in the estimate.
proc db_iterm {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "no database pin for [get_full_name $pin]"
  }
  return $iterm
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc buffer_long_nets {span_um share max_loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [slew_limit]
  set buffer_drive [drive_of $::env(ECO_SLEW_BUFFER)]
  set nets [dict create]
  foreach name [slew_violators_over $limit $share] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict set nets [get_full_name $net] $net
  }
  set buffered 0
  dict for {name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {![llength $loads] || [llength $loads] > $max_loads} continue
    set driver_iterm [db_iterm $driver]
    set driver_drive [drive_of [[[$driver_iterm getInst] getMaster] getName]]
    if {$driver_drive ne "" && $driver_drive >= $buffer_drive} continue
    set db_net [$driver_iterm getNet]
    if {[$db_net getSigType] eq "CLOCK" || [$db_net isSpecial]} continue
    set box [$db_net getTermBBox]
    set span [expr {max([$box dx], [$box dy]) / double($dbu)}]
    if {$span < $span_um} continue
    lassign [pin_centre $driver_iterm] dx dy
    set lx 0.0
    set ly 0.0
    foreach load $loads {
      lassign [pin_centre [db_iterm $load]] x y
      set lx [expr {$lx + $x}]
      set ly [expr {$ly + $y}]
    }
    set n [llength $loads]
    set x [expr {($dx + $lx / $n) / 2.0 / $dbu}]
    set y [expr {($dy + $ly / $n) / 2.0 / $dbu}]
    set buffer [insert_buffer -net $name -buffer_cell $::env(ECO_SLEW_BUFFER) -location [list $x $y] \
      -buffer_name eco_long_buf_ -net_name eco_long_net_]
    incr buffered
    puts [format "long net: %s, %.1f um, %d loads, buffered by %s at (%.1f, %.1f)" $name $span $n \
      [get_full_name $buffer] $x $y]
  }
  puts "long nets: $buffered buffered"
}

# hold margin of the ports' paths
# The scan_in ports each feed the first register of a chain, up to 160 um
# away. The routed hold of these paths came out 23 to 26 ps under the
# repair's estimate in R10 and R11, whose wire from the port buffer to the
# register is estimated from placement once a hold buffer changes it. Paths
# from the ports in ECO_PORT_HOLD_PORTS get hold buffers in front of their
# endpoints up to ECO_PORT_HOLD_MARGIN_PS, one a round, while the endpoint
# keeps its setup margin and the delay of a buffer more.
proc repair_port_hold {ports margin rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scenes [eco_scenes $::modes]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [dict create]
    foreach path [find_timing_paths -scenes $scenes -path_delay min -from [get_ports $ports] \
        -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1]} {
        dict set ends $name [list $pin $slack]
      }
    }
    puts "port hold round $round: [dict size $ends] endpoints under $margin ps"
    if {![dict size $ends]} break
    set inserted 0
    dict for {name end} $ends {
      lassign $end pin slack
      set setup [get_property $pin slack_max]
      if {$setup < $::env(ECO_SETUP_MARGIN_PS) + $::env(ECO_PORT_HOLD_SETUP_PS)} {
        puts [format "port hold: %s at %.1f ps hold, left as it is: setup %.1f ps" $name $slack $setup]
        continue
      }
      lassign [pin_centre [db_iterm $pin]] x y
      set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $::env(ECO_HOLD_BUFFER) \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco_port_hold_ \
        -net_name eco_port_hold_net_]
      puts [format "port hold: %s at %.1f ps hold, %.1f ps setup, buffered by %s" $name $slack $setup \
        [get_full_name $buffer]]
      incr inserted
    }
    incr added $inserted
    if {!$inserted} break
  }
  puts "port hold: $added buffers"
}

# fixes
# Every mode and corner is a scene of this session, so each repair weighs the
# slack of all of them, and a hold buffer keeps the setup margin in every mode.
# Slew is repaired to ECO_SLEW_MARGIN_PCT under the limit, since a full route
# moved the slew of nets that no change touched: in R11, 19 pins that were
# within the limit read 320.0 to 320.6 ps after the ECO.
set slew_share [expr {1.0 - $::env(ECO_SLEW_MARGIN_PCT) / 100.0}]
if {"electrical" in $misses || [llength [slew_violators_over [slew_limit] $slew_share]]} {
  repair_design -verbose
  buffer_long_nets $::env(ECO_LONG_NET_UM) [expr {$::env(ECO_LONG_NET_SLEW_PCT) / 100.0}] \
    $::env(ECO_LONG_NET_LOADS)
  repair_slew_misses $::env(ECO_SLEW_ROUNDS) $slew_share
  set misses [lsort -unique [concat $misses electrical]]
}
# The slew fixes can cost setup: on R11's route they took FUNC_HI at SS from
# +13.1 to -29.8 ps in the estimate (39 endpoints), when a buffer tree's net
# took a long-net buffer. So setup is judged again after them, with the worst
# paths in the log.
set electrical_figures [eco_figures $modes]
puts "== after the slew fixes, changed nets estimated\n[eco_table $electrical_figures]"
if {"setup" in [eco_misses $electrical_figures]} {
  foreach scene [eco_scenes $modes] {
    if {[sta::worst_slack_scene $scene max] < 0} {
      report_checks -scenes $scene -path_delay max -group_path_count 3 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1
    }
  }
  lappend misses setup
}
if {"setup" in $misses} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -verbose
}
if {"hold" in $misses} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(ECO_SETUP_MARGIN_PS) -verbose
}
repair_port_hold $::env(ECO_PORT_HOLD_PORTS) $::env(ECO_PORT_HOLD_MARGIN_PS) $::env(ECO_PORT_HOLD_ROUNDS)
puts "== repaired, changed nets estimated\n[eco_table [eco_figures $modes]]"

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
