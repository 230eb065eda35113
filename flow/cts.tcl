# Clock trees: an H-tree trunk over the core, clock gates cloned per band, leaf trees below
source flow/load.tcl
load_stage 3_4_placed.odb

# Clock nets are routed on M6 and M7 from here on, so they are estimated there.
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc place_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register_clock {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|DHL|DLL)} $master]}]
}

proc is_gate_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[[$iterm getInst] getMaster] getName]]}]
}

# macros off the tree
# The tree builder puts macros on a tree of their own that arrives well ahead of
# the registers, so their clock pins are taken off here and hung on a register
# leaf of their own region once the leaves are built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    lappend macro_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_pins]"

# regions
# The trunk halves the core three times along its height, so each of its 8 taps
# serves a band of about 130 x 81 um. Each band is split into a west and an
# east region for the registers without a clock gate.
set core_box [$block getCoreArea]
set core_x0 [$core_box xMin]
set core_y0 [$core_box yMin]
set core_x1 [$core_box xMax]
set core_y1 [$core_box yMax]
set bands [expr {1 << $::env(CTS_TRUNK_LEVELS)}]
set band_height [expr {double($core_y1 - $core_y0) / $bands}]
set middle_x [expr {($core_x0 + $core_x1) / 2}]

proc band_of {y} {
  set band [expr {int(($y - $::core_y0) / $::band_height)}]
  return [expr {max(0, min($::bands - 1, $band))}]
}

proc region_of {x y} {
  return [expr {2 * [band_of $y] + ($x >= $::middle_x)}]
}

# trunk
# Every tap is the same number of buffers and the same wire length from the
# root, which sits at the core's centre.
set trunk_master [find_master $::env(CTS_TRUNK_BUFFER)]
set trunk_nets {}

proc trunk_node {input_net x0 y0 x1 y1 level name} {
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set buffer [place_cell $::trunk_master $name $x $y]
  [$buffer findITerm A] connect $input_net
  set output_net [clock_net ${name}_clk]
  [$buffer findITerm Y] connect $output_net
  lappend ::trunk_nets $output_net
  if {$level == $::env(CTS_TRUNK_LEVELS)} {
    set ::tap_net([band_of $y]) $output_net
    return
  }
  trunk_node $output_net $x0 $y0 $x1 $y [expr {$level + 1}] ${name}_0
  trunk_node $output_net $x0 $y $x1 $y1 [expr {$level + 1}] ${name}_1
}

set core_clock [$block findNet clk]
set root_sinks {}
set root_gates {}
foreach iterm [$core_clock getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[is_register_clock $iterm]} {
    lappend root_sinks $iterm
  } elseif {[is_gate_clock $iterm]} {
    lappend root_gates [$iterm getInst]
  }
}
foreach iterm [concat $root_sinks] {
  $iterm disconnect
}
foreach gate $root_gates {
  [$gate findITerm CLK] disconnect
}
trunk_node $core_clock $core_x0 $core_y0 $core_x1 $core_y1 0 trunk
puts "trunk: [llength $trunk_nets] nets, [array size tap_net] taps, [llength $root_sinks] registers and [llength $root_gates] clock gates below"

# registers of each region behind one buffer
# A register leaf then passes one cell below its tap, as a gated one passes its gate.
set region_master [find_master $::env(CTS_REGION_BUFFER)]
foreach iterm $root_sinks {
  lassign [pin_location $iterm] x y
  lappend region_sinks([region_of $x $y]) $iterm
}
set leaf_roots {}
foreach region [lsort -integer [array names region_sinks]] {
  set sum_x 0
  set sum_y 0
  foreach iterm $region_sinks($region) {
    lassign [pin_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $region_sinks($region)]
  set buffer [place_cell $region_master region_$region [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  [$buffer findITerm A] connect $tap_net([expr {$region / 2}])
  set net [clock_net region_${region}_clk]
  [$buffer findITerm Y] connect $net
  foreach iterm $region_sinks($region) {
    $iterm connect $net
  }
  lappend leaf_roots $net
}

# datapath clock gates, one copy per band
# A step-enabled gate can clock two thousand registers over most of the core's
# height. Each band that holds some of them gets its own copy of the gate, fed
# by the band's tap, with the same enable, so no gate drives a tree longer than
# a band. The original keeps the band with most of its registers.
set gate_master [find_master $::env(CTS_GATE_CELL)]
set clones 0
foreach gate $root_gates {
  set output_net [[$gate findITerm GCLK] getNet]
  array unset band_sinks
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_location $iterm] x y
    lappend band_sinks([band_of $y]) $iterm
  }
  set main_band ""
  foreach band [array names band_sinks] {
    if {$main_band eq "" || [llength $band_sinks($band)] > [llength $band_sinks($main_band)]} {
      set main_band $band
    }
  }
  $gate swapMaster $gate_master
  foreach band [lsort -integer [array names band_sinks]] {
    set sum_x 0
    set sum_y 0
    foreach iterm $band_sinks($band) {
      lassign [pin_location $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $band_sinks($band)]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    if {$band == $main_band} {
      set copy $gate
      $copy setLocation $x $y
    } else {
      set copy [place_cell $gate_master [$gate getName]_band$band $x $y]
      [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
      [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
      set net [clock_net [$gate getName]_band${band}_clk]
      [$copy findITerm GCLK] connect $net
      foreach iterm $band_sinks($band) {
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    [$copy findITerm CLK] connect $tap_net($band)
    lappend leaf_roots [[$copy findITerm GCLK] getNet]
  }
}
puts "datapath clock gates: [llength $root_gates], copies added: $clones"

# trunk wires
# Wide and spaced wires on M6 and M7, where global routing holds the clock
# nets, so that the trunk's long runs add little delay. A malformed rule is
# only a warning to create_ndr, so the rule is read back.
set width $::env(CTS_TRUNK_WIDTH)
set spacing $::env(CTS_TRUNK_SPACING)
create_ndr -name clock_trunk -width "M6 $width M7 $width" -spacing "M6 $spacing M7 $spacing"
set rule [$block findNonDefaultRule clock_trunk]
foreach layer {M6 M7} {
  set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer $layer]]
  if {$layer_rule eq "NULL" || abs([$layer_rule getWidth] - $width * $dbu) > 1 || abs([$layer_rule getSpacing] - $spacing * $dbu) > 1} {
    error "trunk rule on $layer is not $width um wide and $spacing um spaced"
  }
}
foreach net [concat [list $core_clock] $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# leaf trees
set leaf_names {}
foreach net $leaf_roots {
  lappend leaf_names [$net getName]
}
detailed_placement
estimate_parasitics -placement
set_cts_config -apply_ndr none
clock_tree_synthesis \
  -clk_nets [concat $leaf_names clk_in clk_out] \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -dont_use_dummy_load

# macros on a register leaf of their own region
# Each macro clock pin gets a buffer of its own, fed from the input of the
# nearest last-level leaf buffer of its tree and region that no clock gate
# drives, so that it arrives with that leaf's registers on the free clock.
proc last_level_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net eq "NULL"} continue
    foreach iterm [$output_net getITerms] {
      if {![$iterm isOutputSignal] && [is_register_clock $iterm]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# The root net of a leaf, or nothing for a leaf below a clock gate: a macro must
# run on the free clock.
proc ungated_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match u_clock_control.* [$inst getName]]} {
      return [$net getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

set macro_master [find_master $::env(CTS_MACRO_BUFFER)]
set leaf_buffers [last_level_buffers]
foreach leaf $leaf_buffers {
  lassign [pin_location [$leaf findITerm Y]] x y
  set leaf_region($leaf) [region_of $x $y]
  set leaf_tree($leaf) [ungated_root [[$leaf findITerm A] getNet]]
  set leaf_xy($leaf) [list $x $y]
}
set index 0
foreach pin $macro_pins {
  lassign $pin iterm root
  lassign [$iterm getAvgXY] found x y
  set region [region_of $x $y]
  set best ""
  set best_distance 1e18
  foreach leaf $leaf_buffers {
    if {$leaf_tree($leaf) ne $root} continue
    lassign $leaf_xy($leaf) leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y) + ($leaf_region($leaf) == $region ? 0 : 1e9)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated register leaf of $root for [[$iterm getInst] getName]"
  }
  set buffer [place_cell $macro_master clkbuf_macro_$index $x $y]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [clock_net clknet_macro_$index]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "macro %s/%s on the input of %s, %.1f um away%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {min($best_distance, 1e8) / $dbu}] [expr {$leaf_region($best) == $region ? "" : ", outside its region"}]]
  incr index
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "clock tree"
save_stage 4_1_cts.odb
