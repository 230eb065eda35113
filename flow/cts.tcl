# Clock trees for the core, input side and output side, balanced to one insertion
source flow/load.tcl
load_stage 3_4_placed.odb
set block [ord::get_db_block]

# macros off the tree
# The tree builder puts macros on a tree of their own that arrives well ahead of
# the registers, so their clock pins are taken off and hung on the register tree
# once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    lappend macro_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_pins]"

# sinks of each root, for balancing
proc root_sinks {net_name} {
  set sinks {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} continue
    lappend sinks "[$iterm getInst] [[$iterm getMTerm] getName]"
  }
  return $sinks
}
set roots {clk clk_in clk_out}
foreach root $roots {
  set sinks($root) [root_sinks $root]
}

# trunk
# The core is five times taller than wide, with the clock pins half way up its
# left edge. A balanced binary trunk runs up and down the core's middle from a
# root buffer, and each of its taps takes the registers and clock gates of one
# band of rows. The tree builder then makes the leaf trees below the taps and
# below every datapath clock gate.
set core_box [$block getCoreArea]
set trunk_x [expr {([$core_box xMin] + [$core_box xMax]) / 2000.0}]
set core_low [expr {[$core_box yMin] / 1000.0}]
set core_high [expr {[$core_box yMax] / 1000.0}]

proc load_y {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  return [expr {$y / 1000.0}]
}

proc trunk_level {net_name low high depth prefix} {
  if {$depth == 0} {
    lappend ::tap_nets $net_name
    return
  }
  set middle [expr {($low + $high) / 2.0}]
  set halves [dict create lower {} upper {}]
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    dict lappend halves [expr {[load_y $pin] < $middle ? "lower" : "upper"}] $pin
  }
  foreach {half half_low half_high} [list lower $low $middle upper $middle $high] {
    set loads [dict get $halves $half]
    if {$loads eq ""} continue
    set center [expr {($half_low + $half_high) / 2.0}]
    insert_buffer -net $net_name -load_pins $loads -buffer_cell $::env(CTS_TRUNK_BUFFER) \
      -location [list $::trunk_x $center] -buffer_name ${prefix}_$half -net_name ${prefix}_${half}_clk
    trunk_level [output_net ${prefix}_$half] $half_low $half_high [expr {$depth - 1}] ${prefix}_$half
  }
}

# insert_buffer numbers the names that it is given
proc output_net {buffer} {
  return [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells ${buffer}*] -filter "direction == output"]]]
}

set tap_nets {}
insert_buffer -net clk -buffer_cell $::env(CTS_TRUNK_BUFFER) \
  -location [list $trunk_x [expr {($core_low + $core_high) / 2.0}]] -buffer_name trunk_root -net_name trunk_root_clk
trunk_level [output_net trunk_root] $core_low $core_high $::env(CTS_TRUNK_LEVELS) trunk
puts "trunk taps: [llength $tap_nets]"

# large clock gates on the trunk's root
# A gate with hundreds of registers spread over many bands needs a deep tree of
# its own, so it takes its clock from the root, two trunk levels ahead of the taps.
set early_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match u_clock_control.* [$inst getName]]} continue
  if {[[[$inst findITerm GCLK] getNet] getITermCount] <= $::env(CTS_EARLY_GATE_FANOUT)} continue
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [$block findNet [output_net trunk_root]]
  incr early_gates
}
puts "clock gates on the trunk root: $early_gates"

# leaf trees
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match u_clock_control.* [$inst getName]]} continue
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
set_cts_config -apply_ndr root_only
clock_tree_synthesis \
  -clk_nets [concat $tap_nets $gated_nets clk_in clk_out] \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -dont_use_dummy_load

# macros onto the nearest register leaf of their own root
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![string match clkbuf* [[$driver getInst] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(clkbuf|clkload|trunk)} [$inst getName]]} {
      return [$net getName]
    }
    set input [$inst findITerm A]
    set net [$input getNet]
  }
}

foreach {root mux} {clk u_core_mux clk_in u_in_mux clk_out u_out_mux} {
  set mux_net($root) [get_full_name [get_nets -of_objects [get_pins u_clock_control.$mux.u_cell/Y]]]
}
set leaves [leaf_nets]
foreach leaf $leaves {
  set driver_box [[[$leaf getFirstOutput] getInst] getBBox]
  set leaf_root($leaf) [net_root $leaf]
  set leaf_x($leaf) [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set leaf_y($leaf) [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
}
foreach pin $macro_pins {
  lassign $pin iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    if {$leaf_root($leaf) ne $mux_net($root)} continue
    set distance [expr {abs($leaf_x($leaf) - $x) + abs($leaf_y($leaf) - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "macro %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "clock tree"
save_stage 4_1_cts.odb
