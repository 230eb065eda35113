# Local ECO on the closing ECO's routed database: hold buffers and a few nets routed again
source flow/load.tcl
source flow/eco_timing.tcl
source flow/route_rules.tcl
source flow/eco_slew.tcl
set ::clock_tree_built 1
set local_dir $::env(STAGE_DIR)/eco_local
set input $::env(STAGE_DIR)/5_3_eco.odb
set output $::env(STAGE_DIR)/5_4_eco_local.odb
file mkdir $local_dir
file delete $local_dir/applied.txt $local_dir/before.dict $local_dir/unchanged $output

read_db $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc read_text {name} {
  if {![file exists $name]} {
    error "no file $name"
  }
  set source [open $name]
  set text [read $source]
  close $source
  return $text
}

# nets named by the run's own reports
# Each net is routed again, with the reasons kept for the log. A net with a
# non-default rule (a trunk net) is kept, and its partner in a spacing
# violation is routed again at the wide-wire spacing instead.
array set reroute {}
set wide_nets {}
set markers {}

# Sign-off writes names without their escapes.
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![info exists ::plain_names]} {
      set ::plain_names [dict create]
      foreach each [$::block getNets] {
        dict set ::plain_names [string map {\\ {}} [$each getName]] $each
      }
    }
    if {[dict exists $::plain_names $name]} {
      set net [dict get $::plain_names $name]
    }
  }
  return $net
}

proc name_net {name reason} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    error "$reason names net $name, which is not in the database"
  }
  set name [$net getName]
  if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
    return 0
  }
  lappend ::reroute($name) $reason
  return 1
}

proc name_violation {names reason} {
  set beside_rule 0
  set routable {}
  foreach name $names {
    set net [find_net $name]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      set beside_rule 1
    }
    if {[name_net $name $reason]} {
      lappend routable [$net getName]
    }
  }
  if {![llength $routable]} {
    error "$reason: no net of [join $names { and }] can be routed again"
  }
  if {$beside_rule} {
    foreach name $routable {
      if {$name ni $::wide_nets} {
        lappend ::wide_nets $name
      }
    }
  }
}

# The router's newest violation report is of the route that the database
# holds: the closing ECO's last pass, or the detailed route's where the ECO
# passed its database on.
set router_reports {}
foreach file [glob -nocomplain $::env(STAGE_DIR)/route_drc*.rpt] {
  if {![string match route_drc_eco_local* [file tail $file]]} {
    lappend router_reports [list [file mtime $file] $file]
  }
}
if {![llength $router_reports]} {
  error "no violation report of the router in $::env(STAGE_DIR)"
}
set router_report [lindex [lsort -integer -index 0 $router_reports] end 1]
set violation ""
set count 0
foreach line [split [read_text $router_report] "\n"] {
  if {[regexp {^violation type: (.+)$} $line -> violation]} {
    incr count
  } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
    set names {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
    name_violation $names "[file tail $router_report] ($violation)"
  } elseif {![regexp {^\s+bbox = } $line] && [string trim $line] ne ""} {
    error "[file tail $router_report]: line not understood: $line"
  }
}
puts "router's report [file tail $router_report]: $count violations"

# ECO_LOCAL_FINDINGS names a sign-off folder of this database (its
# report.json, routing/ and drc/). Its routing markers name nets. Its DRC
# markers of the rules that the report fails are places; a marker on a cut
# layer is handled below, and any other stops the stage.
set findings $::env(ECO_LOCAL_FINDINGS)
if {$findings ne ""} {
  set report [read_text $findings/report.json]
  set routing [read_text $findings/routing/violations.txt]
  set drc [read_text $findings/drc/violations.txt]

  # Sign-off's figures of the routed nets must be this database's, so that a
  # report of another route cannot name its nets here.
  if {![regexp {"wire_length_um":\s*([0-9.]+)} $report -> report_length] ||
      ![regexp {"vias":\s*([0-9]+)} $report -> report_vias]} {
    error "$findings/report.json has no routing figures"
  }
  set length 0
  set vias 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    set last ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
        incr vias
      } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
          $::odb::dbWireDecoder_VWIRE]} {
        set last ""
      }
      if {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          lassign $point x y
          lassign $last last_x last_y
          set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last $point
      }
    }
  }
  set length [expr {double($length) / $dbu}]
  puts [format "routed nets: %.3f um and %d vias here, %.3f um and %d vias in %s" $length $vias $report_length \
    $report_vias $findings]
  if {$vias != $report_vias || abs($length - $report_length) > 0.01} {
    error "$findings is a sign-off of another route"
  }

  set count 0
  foreach line [split [string trim $routing] "\n"] {
    if {$line eq ""} continue
    if {![regexp {^(.+): (.+) at ([-0-9.]+) ([-0-9.]+) um$} $line -> rule names x y]} {
      error "$findings/routing/violations.txt: line not understood: $line"
    }
    name_violation [split [string map {" and " " "} $names]] "sign-off $rule at ($x, $y)"
    incr count
  }
  puts "sign-off routing: $count violations"

  set rules {}
  foreach {- rule} [regexp -all -inline {"name":\s*"rule/([^"]+)",\s*"status":\s*"fail"} $report] {
    lappend rules $rule
  }
  if {![regexp {"drc_violations":\s*([0-9]+)} $report -> judged]} {
    error "$findings/report.json has no DRC figures"
  }
  foreach line [split $drc "\n"] {
    if {[llength $line] == 5 && [lindex $line 0] in $rules} {
      lappend markers $line
    }
  }
  if {[llength $markers] != $judged} {
    error "$findings: [llength $markers] markers of the failing rules ($rules) against $judged judged"
  }
  puts "sign-off DRC: [llength $markers] markers ([join $rules {, }])"
}

# via markers
# The net whose cut of the marker's layer lies nearest the marker, within
# 50 nm, is routed again with a blockage over that cut, so that the router
# takes another access.
proc via_cuts {net layer_name} {
  set cuts {}
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {![$box isVia] || [$box getTechVia] eq "NULL"} continue
      set point [odb::dbWirePathShape_point_get $shape]
      foreach cut [[$box getTechVia] getBoxes] {
        if {[[$cut getTechLayer] getName] eq $layer_name} {
          lappend cuts [list [expr {[$point getX] + [$cut xMin]}] [expr {[$point getY] + [$cut yMin]}] \
            [expr {[$point getX] + [$cut xMax]}] [expr {[$point getY] + [$cut yMax]}]]
        }
      }
    }
  }
  return $cuts
}

set blockages {}
foreach marker $markers {
  lassign $marker rule x0 y0 x1 y1
  set layer_name [lindex [split $rule .] 0]
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
    error "DRC marker $marker is not on a cut layer, and the stage routes nets again only at via markers"
  }
  set px [expr {round(($x0 + $x1) / 2 * $dbu)}]
  set py [expr {round(($y0 + $y1) / 2 * $dbu)}]
  set best ""
  set best_distance [expr {0.05 * $dbu}]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach cut [via_cuts $net $layer_name] {
      lassign $cut cx0 cy0 cx1 cy1
      set distance [expr {hypot(max(0, max($cx0 - $px, $px - $cx1)), max(0, max($cy0 - $py, $py - $cy1)))}]
      if {$distance <= $best_distance} {
        set best_distance $distance
        set best [list $net $cut]
      }
    }
  }
  if {$best eq ""} {
    error "no $layer_name cut of a routed net within 50 nm of DRC marker $marker"
  }
  lassign $best net cut
  if {![name_net [$net getName] "sign-off $rule at ($x0, $y0)"]} {
    error "DRC marker $marker lies on a cut of [$net getName], which is not routed again"
  }
  lappend blockages $layer $cut
  puts [format "DRC marker %s: net %s, its cut at %s blocked" $marker [$net getName] $cut]
}

# timing of the closing ECO's block, extracted by flow/eco_report.tcl
set modes [eco_modes]
set spef $::env(STAGE_DIR)/eco/eco.spef
eco_read_libraries
eco_define_scenes $modes
eco_read_constraints $modes $spef
set before [eco_figures $modes]
set file [open $local_dir/before.dict w]
puts $file $before
close $file
puts "== closing ECO, extracted\n[eco_table $before]"

# hold
proc hold_ends {margin} {
  set ends [dict create]
  foreach path [find_timing_paths -scenes [eco_scenes $::modes] -path_delay min -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set name [get_full_name $pin]
    if {$slack >= $margin} continue
    if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1]} {
      dict set ends $name [list $pin $slack]
    }
  }
  return $ends
}

# A buffer stands on its endpoint's cell, so the wire that reached the
# endpoint reaches the buffer's input. OpenSTA drops the parasitics of a net
# that gains or loses a pin, and times it without its wire, so the path reads
# faster than it is: R11's scan_in[1] endpoint read -2.2 ps before one buffer
# and -18.1 ps after it. The net's section of the extraction therefore takes
# the buffer's input in the endpoint's place, and the extraction is read again
# after each round. A section read on its own replaces a scene's parasitics
# for every other net too, so the whole file is read.
proc spef_open {file} {
  set ::spef_text [read_text $file]
  set map [string first "\n*NAME_MAP\n" $::spef_text]
  set nets [string first "\n*D_NET " $::spef_text]
  if {$map < 0 || $nets < 0} {
    error "$file has no name map or no net"
  }
  set ::spef_index [dict create]
  set ::spef_next 0
  foreach line [split [string range $::spef_text $map+11 $nets] "\n"] {
    if {[regexp {^\*([0-9]+) (.+)$} $line -> index name]} {
      dict set ::spef_index [string map {\\ {}} $name] $index
      set ::spef_next [expr {max($::spef_next, $index)}]
    }
  }
}

proc carry_parasitics {net_name inst_name pin buffer_name buffer_pin master} {
  set net_name [string map {\\ {}} $net_name]
  set inst_name [string map {\\ {}} $inst_name]
  if {![dict exists $::spef_index $net_name] || ![dict exists $::spef_index $inst_name]} {
    return 0
  }
  set start [string first "\n*D_NET *[dict get $::spef_index $net_name] " $::spef_text]
  if {$start < 0} {
    return 0
  }
  set end [string first "\n*END\n" $::spef_text $start]
  set old "*[dict get $::spef_index $inst_name]:$pin"
  set new "*[incr ::spef_next]:$buffer_pin"
  set section [string map [list "$old " "$new " "$old\n" "$new\n"] [string range $::spef_text $start $end]]
  regsub -line "^(\\*I [string map {* \\*} $new] I .*\\*D )\\S+" $section "\\1$master" section
  set ::spef_text [string replace $::spef_text $start $end $section]
  set map_end [string first "\n\n*PORTS\n" $::spef_text]
  if {$map_end < 0} {
    set map_end [string first "\n\n*D_NET " $::spef_text]
  }
  set ::spef_text [string replace $::spef_text $map_end $map_end "\n*$::spef_next $buffer_name\n"]
  return 1
}

proc spef_read {} {
  set name $::local_dir/carried.spef
  set file [open $name w]
  puts -nonewline $file $::spef_text
  close $file
  foreach scene [eco_scenes $::modes] {
    read_spef -corner $scene $name
  }
  file delete $name
}

# A buffer between the endpoint and its net, on the endpoint's cell.
proc add_hold_buffer {pin index} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "hold: no database pin for [get_full_name $pin]"
  }
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set master [[ord::get_db] findMaster $::env(ECO_HOLD_BUFFER)]
  set net [odb::dbNet_create $::block eco_local_hold_net_$index]
  set buffer [odb::dbInst_create $::block $master eco_local_hold_$index]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setOrient [$inst getOrient]
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $net
  foreach term [$buffer getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term isInputSignal]} {
      $term connect $old
      set input [[$term getMTerm] getName]
    } elseif {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  set carried [carry_parasitics [$old getName] [$inst getName] [[$iterm getMTerm] getName] [$buffer getName] $input \
    [$master getName]]
  foreach name [list [$old getName] [$net getName]] {
    lappend ::reroute($name) "hold buffer [$buffer getName]"
  }
  return [list [$buffer getName] $carried]
}

# One buffer a round on each endpoint under the margin, where setup keeps
# its margin and ECO_PORT_HOLD_SETUP_PS more. Every endpoint is timed again
# after each round. A round after which a buffered endpoint reads lower than
# before it, or another endpoint falls under zero, stops the stage. Another
# endpoint can fall under the margin, as R14's third tone-table macro's
# write enable did (to 4.0 ps) when the second macro's pin on its net took a
# buffer, whose input loads the net less than the macro pin: the next round
# takes it up. The stage stops if an endpoint stays under zero.
proc repair_hold {margin rounds} {
  set buffers {}
  set index 0
  set ends [hold_ends $margin]
  for {set round 1} {$round <= $rounds} {incr round} {
    puts "hold round $round: [dict size $ends] endpoints under $margin ps"
    if {[dict size $ends] > $::env(ECO_LOCAL_HOLD_MAX)} {
      error "[dict size $ends] hold endpoints under the margin, more than ECO_LOCAL_HOLD_MAX =\
        $::env(ECO_LOCAL_HOLD_MAX): a local ECO is not the repair for that"
    }
    set buffered {}
    set carried_round 0
    dict for {name end} $ends {
      lassign $end pin slack
      if {[get_ports -quiet $name] ne ""} {
        puts [format "hold: port %s at %.1f ps, left as it is" $name $slack]
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup < $::env(ECO_SETUP_MARGIN_PS) + $::env(ECO_PORT_HOLD_SETUP_PS)} {
        puts [format "hold: %s at %.1f ps, left as it is: setup %.1f ps" $name $slack $setup]
        continue
      }
      lassign [add_hold_buffer $pin [incr index]] buffer carried
      set carried_round [expr {$carried_round || $carried}]
      lappend buffers $buffer
      dict set buffered $name [list $pin $slack]
      puts [format "hold: %s at %.1f ps hold, %.1f ps setup, buffered by %s%s" $name $slack $setup $buffer \
        [expr {$carried ? ", its input on the extracted wire" : ""}]]
    }
    if {![dict size $buffered]} break
    if {$carried_round} {
      spef_read
    }
    set after [hold_ends $margin]
    dict for {name end} $buffered {
      lassign $end pin slack
      set now ""
      foreach path [find_timing_paths -to $pin -scenes [eco_scenes $::modes] -path_delay min] {
        set slack_now [get_property $path slack]
        if {$now eq "" || $slack_now < $now} {
          set now $slack_now
        }
      }
      puts [format "hold: %s at %.1f ps after its buffer" $name $now]
      if {$now <= $slack} {
        error [format "hold: %s read %.1f ps before its buffer and %.1f ps after it" $name $slack $now]
      }
    }
    dict for {name end} $after {
      if {![dict exists $ends $name]} {
        set slack [lindex $end 1]
        if {$slack < 0} {
          error [format "hold: %s fell to %.1f ps in round %d" $name $slack $round]
        }
        puts [format "hold: %s fell under the margin (%.1f ps) in round %d, for the next round" $name $slack $round]
      }
    }
    set ends $after
  }
  if {[dict size $ends]} {
    puts "hold: [dict size $ends] endpoints stay under $margin ps"
    dict for {name end} $ends {
      if {[lindex $end 1] < 0} {
        error [format "hold: %s at %.1f ps after %d rounds" $name [lindex $end 1] $rounds]
      }
    }
  }
  return $buffers
}

# The global router starts from the routed block's guides and takes up the
# nets that change from here on: a net created before the start gets no guide
# and stays without wires. It takes the trunk's wide rule off, as in the
# closing ECO, and the detailed route puts it back.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
check_antennas
set antennas_routed [ant::antenna_violation_count]
set rule_nets [rules_off $block]
global_route -start_incremental

spef_open $spef
set hold_buffers [repair_hold $::env(ECO_LOCAL_HOLD_MARGIN_PS) $::env(ECO_LOCAL_HOLD_ROUNDS)]
unset spef_text
puts "hold: [llength $hold_buffers] buffers"

# slew
# The closing ECO's full route moves the slew of nets that no change touched:
# R14 came out of it with 35 pins over the limit at SS, 22 of them scan
# enable pins of clock gates behind one BUFx8. Slew is repaired after hold,
# because the hold rounds read the extraction again and a net whose loads
# moved to a buffer no longer matches it. A resized driver makes its paths
# faster, so hold is judged again afterwards and the stage stops on a miss.
lassign [repair_local_slew $::env(ECO_LOCAL_SLEW_ROUNDS)] slew_cells slew_nets
foreach name $slew_nets {
  lappend reroute($name) "slew repair"
}
puts "slew: [llength $slew_cells] cells sized up or added"
if {[llength $slew_cells]} {
  set after_slew [eco_figures $modes]
  puts "== slew repaired, buffered nets without their wires\n[eco_table $after_slew]"
  if {"hold" in [eco_misses $after_slew]} {
    error "hold misses after the slew repair"
  }
}
set new_cells [concat $hold_buffers $slew_cells]

# pass-through
# The database is copied rather than written, so that it stays the same to
# the byte.
if {![llength $new_cells] && ![array size reroute]} {
  puts "nothing to fix: no hold buffer, no slew repair and no net named by the reports, 5_3_eco.odb passed on\
    unchanged"
  exec cp --dereference $input $output
  set file [open $local_dir/applied.txt w]
  puts $file "No change: the closing ECO's database is passed on as it is."
  close $file
  close [open $local_dir/unchanged w]
  exit
}
puts "== hold buffers and slew repair in\n[eco_table [eco_figures $modes]]"

# legal placement of the new and resized cells, with every other cell locked
if {[llength $new_cells]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# global route of the changed nets
foreach name [lsort [array names reroute]] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "routed again: $name ([join [lsort -unique $reroute($name)] {; }])"
}
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_eco_local.rpt
rules_on $rule_nets
set obstructions {}
foreach {layer cut} $blockages {
  lappend obstructions [odb::dbObstruction_create $block $layer {*}$cut]
}

# Wide-wire spacing
# The trunk's rule makes its wires 160 nm wide on M6 and M7, where the kit
# wants 72 nm between a wire over 32 nm wide and its neighbours. Nets named
# in a violation beside a net with that rule are routed under a rule of
# their own, with the wide-wire spacing on the layers that the trunk's rule
# widens.
if {[llength $wide_nets]} {
  set trunk_rule [$block findNonDefaultRule clock_trunk]
  if {$trunk_rule eq "NULL"} {
    error "no clock_trunk rule in the database"
  }
  set widths {}
  set spacings {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$trunk_rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer_rule getWidth] <= [$layer getWidth]} continue
    lappend widths [$layer getName] [expr {double([$layer getWidth]) / $dbu}]
    lappend spacings [$layer getName] [expr {double([$layer getSpacing [$layer_rule getWidth] 0]) / $dbu}]
  }
  if {![llength $spacings]} {
    error "the clock_trunk rule widens no layer"
  }
  if {[$block findNonDefaultRule eco_wide_spacing] eq "NULL"} {
    create_ndr -name eco_wide_spacing -width $widths -spacing $spacings
  }
  set spacing_rule [$block findNonDefaultRule eco_wide_spacing]
  foreach {name spacing} $spacings {
    set layer_rule [$spacing_rule getLayerRule [$tech findLayer $name]]
    if {$layer_rule eq "NULL" || [$layer_rule getSpacing] != round($spacing * $dbu)} {
      error "rule eco_wide_spacing does not space $name at $spacing um"
    }
  }
  foreach name $wide_nets {
    assign_ndr -ndr eco_wide_spacing -net $name
  }
  puts "routed again at the wide-wire spacing ($spacings um): $wide_nets"
}

# detailed route
# The router takes the pin access points from the database (-no_pin_access),
# where its own search over every pin took 12 minutes a call. The closing
# ECO's route left them there for every cell but the new ones, and the router
# aborts on a new cell without them (GuideProcessor::coverPins). A cell of the
# same master and orientation whose origin has the same offsets to every
# track grid has the same access points, so a new cell takes those of such a
# cell. Where none is found, or the router finds a new cell's pin without
# access, pin_access searches every pin once and stores the result.
# A call can also stop on a pin without an access point (DRT-1231) on a net
# that no change touched (R11: u_stage2.pair_gap_q[248]/SE, with or without
# the router's own search): the net loses its wires and the route runs again.
# A call that leaves violations is followed by one in which the nets named in
# its report lose their wires too, up to ECO_LOCAL_ROUTE_ATTEMPTS calls.
proc grid_offsets {inst} {
  lassign [$inst getLocation] x y
  set offsets [list [[$inst getMaster] getName] [$inst getOrient]]
  foreach grid [$::block getTrackGrids] {
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lassign [$grid getGridPatternX $i] origin count step
      lappend offsets [expr {($x - $origin) % $step}]
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lassign [$grid getGridPatternY $i] origin count step
      lappend offsets [expr {($y - $origin) % $step}]
    }
  }
  return $offsets
}

proc copy_access_points {names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted [grid_offsets [$::block findInst $name]] $name
  }
  set masters {}
  foreach name $names {
    lappend masters [[[$::block findInst $name] getMaster] getName]
  }
  set found [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $masters || [$inst getName] in $names} continue
    set offsets [grid_offsets $inst]
    if {![dict exists $wanted $offsets] || [dict exists $found $offsets]} continue
    dict set found $offsets $inst
    set buffer [$::block findInst [dict get $wanted $offsets]]
    $buffer setPinAccessIdx [$inst getPinAccessIdx]
    foreach term [$inst getITerms] {
      foreach point [$term getPrefAccessPoints] {
        [$buffer findITerm [[$term getMTerm] getName]] setAccessPoint [$point getMPin] $point
      }
    }
    puts "[$buffer getName] takes the access points of [$inst getName]"
  }
  return [expr {[dict size $found] == [dict size $wanted]}]
}

proc wire_shapes {block} {
  set nets [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set shapes {}
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : [[$shape getVia] getName]}]
          lappend shapes [list $via [$shape xMin] [$shape yMin]]
        } else {
          lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    dict set nets [$net getName] [lsort $shapes]
  }
  return $nets
}

proc remove_wires {name reason} {
  set wire [[$::block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend ::reroute($name) $reason
}

set searched 0
if {[llength $new_cells] && ![copy_access_points $new_cells]} {
  puts "a new cell has no cell to take access points from, so pin_access searches every pin"
  pin_access -verbose 1
  set searched 1
}
set kept [wire_shapes $block]
set drc_report $::env(STAGE_DIR)/route_drc_eco_local.rpt
set passes 0
set violations unknown
for {set call 1} {1} {incr call} {
  if {$call > $::env(ECO_LOCAL_ROUTE_ATTEMPTS)} {
    error "detailed route: $violations violations left after $::env(ECO_LOCAL_ROUTE_ATTEMPTS) calls, see $drc_report"
  }
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_report -no_pin_access -droute_end_iter $::env(ECO_LOCAL_ROUTE_PASSES) \
      -save_guide_updates -verbose 1
  } message]
  set log [utl::teeStringEnd]
  set ran [regexp -all {DRT-0195\] Start } $log]
  incr passes $ran
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error "detailed route failed: $message"
    }
    foreach {- pin} $pins {
      regexp {^(.+)/([^/]+)$} $pin -> inst_name term_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
        error "the router names pin $pin, which is not in the database"
      }
      if {[$inst getName] in $new_cells && !$searched} {
        puts "route call $call stopped in pass $ran: new cell's pin $pin has no access point, so pin_access searches\
          every pin"
        pin_access -verbose 1
        set searched 1
        continue
      }
      set net [[$inst findITerm $term_name] getNet]
      puts "route call $call stopped in pass $ran: pin $pin has no access point, so net [$net getName] loses its wires"
      remove_wires [$net getName] "pin $pin without an access point"
    }
    continue
  }
  set violations [drt::detailed_route_num_drvs]
  puts "route call $call: $ran passes, $violations violations"
  set calls $call
  if {$violations == 0} break
  set names {}
  foreach {- sources} [regexp -all -inline -line {^\s+srcs: (.*)$} [read_text $drc_report]] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni $names} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"} {
          lappend names $name
        }
      }
    }
  }
  if {![llength $names]} {
    error "detailed route: $violations violations, and none names a net that can be routed again, see $drc_report"
  }
  puts "route call $call left $violations violations, so the nets at them lose their wires: $names"
  foreach name $names {
    remove_wires $name "route call $call left a violation on it"
  }
}

# Every net routed again must have wires. The router reports no violation
# for a net that it left out, as the hold nets were when they were made ahead
# of the global route's start.
set unrouted {}
foreach name [array names reroute] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "nets without wires after the route: $unrouted"
}

# nets that the router changed besides those named
set changed {}
set extra {}
set routed [wire_shapes $block]
dict for {name shapes} $routed {
  if {![dict exists $kept $name] || [dict get $kept $name] ne $shapes} {
    lappend changed $name
    if {![info exists reroute($name)]} {
      lappend extra $name
    }
  }
}
puts "nets with new wires: [llength $changed], of which [llength $extra] the router changed besides those named: $extra"

foreach name $wide_nets {
  [$block findNet $name] setNonDefaultRule NULL
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
check_antennas -report_file $::env(STAGE_DIR)/antenna_eco_local.rpt
set antennas [ant::antenna_violation_count]
if {$antennas > $antennas_routed} {
  error "$antennas antenna violations, against $antennas_routed on the closing ECO's database"
}

set file [open $local_dir/applied.txt w]
puts $file "[llength $hold_buffers] hold buffers added, [llength $slew_cells] cells sized up or added for slew;\
  [llength $changed] nets with new wires\
  ([array size reroute] named, [llength $extra] more by the router), every other net kept."
puts $file "Detailed route: $passes passes in $calls calls, $violations violations.\
  Antenna violations: $antennas (closing ECO: $antennas_routed)."
close $file
save_stage 5_4_eco_local.odb
