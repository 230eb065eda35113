# Local ECO on the routed closing-ECO database
#
# The closing ECO (flow/eco.tcl) routes every signal net again. This stage
# changes the routed block only where it must, and keeps every other wire:
# - hold buffers in front of the endpoints whose hold, extracted, is under
#   ECO_LOCAL_HOLD_MARGIN_PS in some mode and corner;
# - the nets in ECO_LOCAL_REROUTE_NETS routed again under a rule that holds
#   them at the kit's wide-wire spacing on the layers where the clock trunk's
#   rule widens its wires;
# - the nets with a via cut at a point of ECO_LOCAL_VIA_MARKERS routed again,
#   with a blockage over that cut, so that the router takes another access.
# flow/eco_local_report.tcl times the result in every mode and corner, in a
# session of its own.
source flow/load.tcl
source flow/eco_timing.tcl
set ::clock_tree_built 1
set eco_dir $::env(STAGE_DIR)/eco
set local_dir $::env(STAGE_DIR)/eco_local
file mkdir $local_dir
file delete $local_dir/applied.txt $local_dir/before.dict

read_db $::env(STAGE_DIR)/5_3_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set modes [eco_modes]
eco_read_libraries
eco_define_scenes $modes
# the closing ECO's routed block, extracted by flow/eco_report.tcl
eco_read_constraints $modes $eco_dir/eco.spef
set before [eco_figures $modes]
set before_table [eco_table $before]
puts "== closing ECO, extracted\n$before_table"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
check_antennas
set antennas_routed [ant::antenna_violation_count]
# The global router takes the routed block's guides as its start, and routes
# only the nets whose wires are removed below. It takes the trunk's wide rule
# off, as in the closing ECO, and the detailed route puts it back.
set rule_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rule_nets $net $rule
    $net setNonDefaultRule NULL
  }
}
global_route -start_incremental
array set reroute {}

# hold
# Endpoints under the margin in some scene, each at its worst. A buffer goes
# between the endpoint and its net, one a round. The new nets have no
# parasitics, and a net that loses or gains a pin loses its extracted ones,
# so the delay of its wire is left out: that reads the path faster than it
# is, and hold lower. On the closing ECO's database the port buffer's net to
# scan_in[1]'s first register lost 28.8 ps of wire that way, and the
# endpoint took three buffers where the extracted wire asks for one.
proc hold_ends {margin} {
  set ends [dict create]
  foreach path [find_timing_paths -scenes [eco_scenes $::modes] -path_delay min -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set name [get_full_name $pin]
    if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1]} {
      dict set ends $name [list $pin $slack]
    }
  }
  return $ends
}

# A buffer between the endpoint and its net, on the endpoint's cell.
proc add_hold_buffer {pin index} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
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
  set input ""
  set output ""
  foreach term [$buffer getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term isInputSignal]} {
      set input $term
    } elseif {[$term isOutputSignal]} {
      set output $term
    }
  }
  $input connect $old
  $output connect $net
  set ::reroute([$old getName]) 1
  set ::reroute([$net getName]) 1
  return [$buffer getName]
}

proc repair_hold {margin rounds} {
  set buffers {}
  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [hold_ends $margin]
    puts "hold round $round: [dict size $ends] endpoints under $margin ps"
    if {[dict size $ends] > $::env(ECO_LOCAL_HOLD_MAX)} {
      error "[dict size $ends] hold endpoints under the margin, more than ECO_LOCAL_HOLD_MAX = $::env(ECO_LOCAL_HOLD_MAX): a local ECO is not the repair for that"
    }
    set inserted 0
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
      set buffer [add_hold_buffer $pin [incr index]]
      if {$buffer eq ""} {
        error "hold: no database pin for $name"
      }
      lappend buffers $buffer
      puts [format "hold: %s at %.1f ps hold, %.1f ps setup, buffered by %s" $name $slack $setup $buffer]
      incr inserted
    }
    if {!$inserted} break
  }
  return $buffers
}
set hold_buffers [repair_hold $::env(ECO_LOCAL_HOLD_MARGIN_PS) $::env(ECO_LOCAL_HOLD_ROUNDS)]
puts "hold: [llength $hold_buffers] buffers"
puts "== hold buffers in, their nets without wire\n[eco_table [eco_figures $modes]]"

# legal placement of the new cells, with every other cell locked
if {[llength $hold_buffers]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $hold_buffers} {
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

# nets named by sign-off's routing check
foreach name $::env(ECO_LOCAL_REROUTE_NETS) {
  if {[$block findNet $name] eq "NULL"} {
    error "ECO_LOCAL_REROUTE_NETS names net $name, which does not exist"
  }
  set reroute($name) 1
}

# nets at sign-off's via markers
set blockages {}
# Each marker is a cut layer and a point in um. The net whose cut of that
# layer lies nearest the point, within 50 nm, is routed again with a blockage
# over the cut. Release 1.3: a V1 of the clock net tap_2_1_0_7_clk on an
# ICGx8DC's CLK pin, 18 nm corner to corner from a V1 of the cell's own
# layout (V1.S.2 wants 23 nm).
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

foreach {layer_name x y} $::env(ECO_LOCAL_VIA_MARKERS) {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "ECO_LOCAL_VIA_MARKERS names layer $layer_name, which does not exist"
  }
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set best ""
  set best_distance [expr {0.05 * $dbu}]
  # Only nets with a pin within 5 um of the point are searched, for speed;
  # the markers so far are V1 cuts, which stand on pins.
  set window [expr {round(5 * $dbu)}]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set box [$net getTermBBox]
    if {[$box xMin] > $px + $window || [$box xMax] < $px - $window || [$box yMin] > $py + $window ||
        [$box yMax] < $py - $window} continue
    foreach cut [via_cuts $net $layer_name] {
      lassign $cut x0 y0 x1 y1
      set dx [expr {max(0, max($x0 - $px, $px - $x1))}]
      set dy [expr {max(0, max($y0 - $py, $py - $y1))}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance <= $best_distance} {
        set best_distance $distance
        set best [list $net $cut]
      }
    }
  }
  if {$best eq ""} {
    error "no $layer_name cut of a routed net within 50 nm of ($x, $y)"
  }
  lassign $best net cut
  set reroute([$net getName]) 1
  lappend blockages [odb::dbObstruction_create $block $layer {*}$cut]
  puts [format "via marker %s (%.3f, %.3f): net %s, its cut at %s blocked" $layer_name $x $y [$net getName] $cut]
}

# route
set rerouted 0
foreach name [array names reroute] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "nets routed again: $rerouted ([join [lsort [array names reroute]] { }])"
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_eco_local.rpt
foreach {net rule} $rule_nets {
  $net setNonDefaultRule $rule
}

# Wide-wire spacing
# The trunk's non-default rule makes its wires 160 nm wide on M6 and M7,
# where the kit wants 72 nm between a wire over 32 nm wide and its
# neighbours. The closing ECO's detailed route held the nets that it routed
# beside the kept trunk to the narrow-wire 32 nm (release 1.3: three M6
# violations against trunk_1_1_clk). The nets of ECO_LOCAL_REROUTE_NETS are
# routed again under a rule of their own, with that wide-wire spacing on the
# layers of the trunk's rule, and the trunk is not routed again.
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "no clock_trunk rule in the database"
}
set spacing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set layer_rule [$trunk_rule getLayerRule $layer]
  if {$layer_rule eq "NULL" || [$layer_rule getWidth] <= [$layer getWidth]} continue
  set wide [$layer getSpacing [$layer_rule getWidth] 0]
  lappend spacing_layers [$layer getName] $wide
}
if {![llength $spacing_layers]} {
  error "the clock_trunk rule widens no layer"
}
if {[llength $::env(ECO_LOCAL_REROUTE_NETS)]} {
  set widths {}
  set spacings {}
  foreach {name wide} $spacing_layers {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {double([$layer getWidth]) / $dbu}]
    lappend spacings $name [expr {double($wide) / $dbu}]
  }
  create_ndr -name eco_wide_spacing -width $widths -spacing $spacings
  set spacing_rule [$block findNonDefaultRule eco_wide_spacing]
  foreach {name wide} $spacing_layers {
    set layer_rule [$spacing_rule getLayerRule [$tech findLayer $name]]
    if {$layer_rule eq "NULL" || [$layer_rule getSpacing] != $wide} {
      error "rule eco_wide_spacing does not space $name at $wide"
    }
  }
  foreach name $::env(ECO_LOCAL_REROUTE_NETS) {
    assign_ndr -ndr eco_wide_spacing -net $name
  }
  puts "nets routed again at the wide-wire spacing ($spacing_layers in dbu): $::env(ECO_LOCAL_REROUTE_NETS)"
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that no change touched; the net then loses its wires as well and the route
# starts again, up to ECO_LOCAL_ROUTE_ATTEMPTS times.
proc route_local {} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= $::env(ECO_LOCAL_ROUTE_ATTEMPTS)} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::env(STAGE_DIR)/route_drc_eco_local.rpt -save_guide_updates -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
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
      set net [[$inst findITerm $term_name] getNet]
      puts "attempt $attempt: pin $pin has no access point; net [$net getName] loses its wires"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "detailed route still fails after $::env(ECO_LOCAL_ROUTE_ATTEMPTS) attempts"
}
route_local
set violations [drt::detailed_route_num_drvs]
# The rerouted nets keep their wires and leave the rule.
foreach name $::env(ECO_LOCAL_REROUTE_NETS) {
  [$block findNet $name] setNonDefaultRule NULL
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
check_antennas -report_file $::env(STAGE_DIR)/antenna_eco_local.rpt
set antennas [ant::antenna_violation_count]
if {$violations > 0} {
  error "detailed route left $violations violations, see $::env(STAGE_DIR)/route_drc_eco_local.rpt"
}
if {$antennas > $antennas_routed} {
  error "$antennas antenna violations, against $antennas_routed on the closing ECO's database"
}

set file [open $local_dir/applied.txt w]
puts $file [join [list \
  "[llength $hold_buffers] hold buffers added; $rerouted nets routed again, every other net kept." \
  "Detailed route: $violations violations. Antenna violations: $antennas (closing ECO: $antennas_routed)."] "\n"]
close $file
set file [open $local_dir/before.dict w]
puts $file $before
close $file
save_stage 5_4_eco_local.odb
