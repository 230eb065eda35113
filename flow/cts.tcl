# Clock trees: a branch-buffered H-tree over the core, sink clusters on drivers of their own, side trees by the tree builder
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

proc buffer_cell {master name x y input_net} {
  set buffer [place_cell $master $name $x $y]
  [$buffer findITerm A] connect $input_net
  set output_net [clock_net ${name}_clk]
  [$buffer findITerm Y] connect $output_net
  return $output_net
}

proc pin_location {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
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

proc is_macro_clock {iterm} {
  return [expr {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] in {clk wclk rclk}}]
}

# Each item is a list that begins with x and y.
proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Items are halved at the median of the longer side of their bounding box
# until each group holds at most limit items within a half perimeter of span.
proc split_groups {items limit span} {
  set x_values [lsort -real [lmap item $items {lindex $item 0}]]
  set y_values [lsort -real [lmap item $items {lindex $item 1}]]
  set width [expr {[lindex $x_values end] - [lindex $x_values 0]}]
  set height [expr {[lindex $y_values end] - [lindex $y_values 0]}]
  if {[llength $items] <= $limit && $width + $height <= $span || [llength $items] < 2} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_groups [lrange $sorted $half end] $limit $span]]
}

# synchronizer pairs
# Placement pulls a synchronizer's first flop towards the logic that drives
# it, in the other clock domain: in R09 two first flops of the output side's
# synchronizers stood 100 um from their second flops and their tree, at 95 and
# 108 ps of clock slew. Each first flop is put beside its second flop, which
# also keeps the wire between the two, where a metastable value settles,
# short. Legalization follows with the trees.
set synchronizers {}
set source [open $::env(STAGE_DIR)/1_synth_no_scan.txt]
foreach line [split [string trim [read $source]] "\n"] {
  lappend synchronizers [string range $line [string length $::env(DESIGN)/] end]
}
close $source
set pairs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach path $synchronizers {
    if {[string first $path.first $name] != 0} continue
    set suffix [string range $name [string length $path.first] end]
    set second [$block findInst $path.q$suffix]
    if {$second eq "NULL"} {
      error "synchronizer flop $name has no second flop $path.q$suffix"
    }
    lassign [$second getLocation] x y
    $inst setLocation [expr {$x + [[$second getMaster] getWidth]}] $y
    incr pairs
  }
}
if {$pairs == 0} {
  error "no synchronizer pair found"
}
puts "synchronizer first flops put beside their second flops: $pairs"
detailed_placement

# core sinks
# Registers on the core clock form the free domain, and the registers behind
# each datapath clock gate form a domain of that gate.
set core_clock [$block findNet clk]
set free_sinks {}
set macro_sinks {}
set gates {}
set others {}
foreach iterm [$core_clock getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[is_register_clock $iterm]} {
    lappend free_sinks $iterm
  } elseif {[is_macro_clock $iterm]} {
    lappend macro_sinks $iterm
  } elseif {[is_gate_clock $iterm]} {
    lappend gates [$iterm getInst]
  } else {
    lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $others] > 0} {
  error "core clock loads that are neither sinks nor gates: [join $others {, }]"
}
puts "core clock: [llength $free_sinks] free registers, [llength $macro_sinks] macro clock pins, [llength $gates] datapath clock gates"

# sink clusters
# Each domain is split by location into clusters of at most CTS_LEAF_SINKS
# sinks. A free cluster gets a buffer at its centroid, and a gated one a copy
# of its gate with the same enable, so gated and free sinks pass one cell below
# their tap. The original gate drives its largest cluster.
set sink_limit $::env(CTS_LEAF_SINKS)
# The largest gate drives less than the leaf buffer: in R09, copies with 45 to
# 49 sinks reached 61 to 68 ps of clock slew at TT, against 60.
set gate_sink_limit $::env(CTS_GATE_SINKS)
set sink_span [expr {$::env(CTS_LEAF_SPAN_UM) * $dbu}]
set cluster_buffer [find_master $::env(CTS_LEAF_BUFFER)]
set gate_master [find_master $::env(CTS_GATE_CELL)]
set drivers {}

proc sink_items {iterms} {
  set items {}
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    lappend items [list $x $y $iterm]
  }
  return $items
}

set index 0
foreach cluster [split_groups [sink_items $free_sinks] $sink_limit $sink_span] {
  lassign [centroid $cluster] x y
  set buffer [place_cell $cluster_buffer leaf_$index $x $y]
  set net [clock_net leaf_${index}_clk]
  [$buffer findITerm Y] connect $net
  foreach item $cluster {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  lappend drivers [list $x $y [$buffer findITerm A]]
  incr index
}
set free_clusters $index

# A macro clock pin loads as much as 50 registers, so each gets a leaf buffer
# of its own beside it.
set macro_buffer [find_master $::env(CTS_MACRO_BUFFER)]
set index 0
foreach iterm $macro_sinks {
  lassign [pin_location $iterm] x y
  set buffer [place_cell $macro_buffer leaf_macro_$index $x $y]
  set net [clock_net leaf_macro_${index}_clk]
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  lappend drivers [list $x $y [$buffer findITerm A]]
  incr index
}

set copies 0
foreach gate $gates {
  [$gate findITerm CLK] disconnect
  set output_net [[$gate findITerm GCLK] getNet]
  set gated_sinks {}
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend gated_sinks $iterm
    }
  }
  set clusters [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} \
    [split_groups [sink_items $gated_sinks] $gate_sink_limit $sink_span]]
  $gate swapMaster $gate_master
  set number 0
  foreach cluster $clusters {
    lassign [centroid $cluster] x y
    if {$number == 0} {
      set copy $gate
      $copy setLocation [expr {int($x)}] [expr {int($y)}]
    } else {
      set copy [place_cell $gate_master [$gate getName]_copy$number $x $y]
      [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
      [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
      set net [clock_net [$gate getName]_copy${number}_clk]
      [$copy findITerm GCLK] connect $net
      foreach item $cluster {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    lappend drivers [list $x $y [$copy findITerm CLK]]
    incr number
  }
}
puts "sink clusters: $free_clusters free, [expr {[llength $gates] + $copies}] gated ($copies gate copies added)"

# regions
# The trunk halves the core CTS_TRUNK_LEVELS times along its height, and each
# of its last nodes serves two bands of CTS_REGION_COLUMNS regions each.
set core_box [$block getCoreArea]
set core_x0 [$core_box xMin]
set core_y0 [$core_box yMin]
set core_x1 [$core_box xMax]
set core_y1 [$core_box yMax]
set columns $::env(CTS_REGION_COLUMNS)
set bands [expr {2 << $::env(CTS_TRUNK_LEVELS)}]
set band_height [expr {double($core_y1 - $core_y0) / $bands}]
set column_width [expr {double($core_x1 - $core_x0) / $columns}]

proc region_of {x y} {
  set band [expr {max(0, min($::bands - 1, int(($y - $::core_y0) / $::band_height)))}]
  set column [expr {max(0, min($::columns - 1, int(($x - $::core_x0) / $::column_width)))}]
  return [list $band $column]
}

foreach driver $drivers {
  lappend region_drivers([region_of {*}[lrange $driver 0 1]]) $driver
}

# tree cells
# Below the OR every core sink passes one cell of each trunk level, a region
# cell, a tap cell and its leaf driver. The trunk, region and tap cells may be
# inverters, whose rising and falling delays alternate from stage to stage
# instead of adding up, but the sinks must see the OR's polarity.
proc inverts {master} {
  return [string match {*INV*} [$master getName]]
}
set trunk_masters [lmap name $::env(CTS_TRUNK_CELLS) {find_master $name}]
if {[llength $trunk_masters] != $::env(CTS_TRUNK_LEVELS)} {
  error "CTS_TRUNK_CELLS names [llength $trunk_masters] cells for $::env(CTS_TRUNK_LEVELS) trunk levels"
}
set region_master [find_master $::env(CTS_REGION_CELL)]
set tap_master [find_master $::env(CTS_TAP_CELL)]
set inversions 0
foreach master [concat $trunk_masters [list $region_master $tap_master]] {
  incr inversions [inverts $master]
}
if {$inversions % 2} {
  error "the core tree inverts the clock: $inversions inverting levels"
}

# trunk
# Every node has one cell for each branch, so that no cell drives more than
# one long wire, and every region is the same number of cells and the same
# wire length from the root at the core's centre. The last nodes, each
# between two bands, get their region cells once the taps are known.
set trunk_nets {}

proc trunk_node {input_net y0 y1 level name} {
  set x [expr {($::core_x0 + $::core_x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  if {$level == $::env(CTS_TRUNK_LEVELS)} {
    set band [expr {int(($y0 - $::core_y0) / $::band_height + 0.5)}]
    foreach row {0 1} {
      for {set column 0} {$column < $::columns} {incr column} {
        set ::region_source([list [expr {$band + $row}] $column]) [list $input_net $x $y]
      }
    }
    return
  }
  set master [lindex $::trunk_masters $level]
  set south [buffer_cell $master ${name}_0 $x $y $input_net]
  set north [buffer_cell $master ${name}_1 $x $y $input_net]
  lappend ::trunk_nets $south $north
  trunk_node $south $y0 $y [expr {$level + 1}] ${name}_0
  trunk_node $north $y $y1 [expr {$level + 1}] ${name}_1
}

trunk_node $core_clock $core_y0 $core_y1 0 trunk

# regions and taps
# The drivers of each region are split by location into groups of at most
# CTS_TAP_FANOUT, each on a tap buffer at its centroid. The taps are grouped
# again by CTS_REGION_FANOUT, and each group gets a region buffer at the trunk
# node, so that no buffer drives a long wire to many loads.
set tap_span [expr {$::env(CTS_TAP_SPAN_UM) * $dbu}]
set region_nets {}
set taps 0
foreach region [lsort [array names region_source]] {
  if {![info exists region_drivers($region)]} {
    puts "region $region holds no sink"
    continue
  }
  set tap_items {}
  foreach group [split_groups $region_drivers($region) $::env(CTS_TAP_FANOUT) $tap_span] {
    lappend tap_items [concat [centroid $group] [list $group]]
  }
  lassign $region_source($region) source_net source_x source_y
  set number 0
  foreach tap_group [split_groups $tap_items $::env(CTS_REGION_FANOUT) 1e12] {
    set region_name region_[join $region _]_$number
    lassign [centroid $tap_group] tap_x tap_y
    set x [expr {$source_x + $::env(CTS_REGION_PULL) * ($tap_x - $source_x)}]
    set y [expr {$source_y + $::env(CTS_REGION_PULL) * ($tap_y - $source_y)}]
    set region_net [buffer_cell $region_master $region_name $x $y $source_net]
    lappend region_nets $region_net
    set tap_number 0
    foreach tap $tap_group {
      lassign $tap x y group
      set net [buffer_cell $tap_master tap_[join $region _]_${number}_$tap_number $x $y $region_net]
      foreach driver $group {
        [lindex $driver 2] connect $net
      }
      incr tap_number
      incr taps
    }
    incr number
  }
}
puts "trunk: [llength $trunk_nets] branch cells, [llength $region_nets] region cells, $taps taps, [llength $drivers] sink drivers"

# trunk wires
# Wide and spaced wires on M6 and M7, where global routing holds the clock
# nets, so that the trunk's long runs add little delay. A malformed rule is
# only a warning to create_ndr, so the rule is read back. The region nets keep
# the default width: with the rule on them too, global routing overflowed on
# 435 gcell edges, two of them without a wide-rule net among their sources
# (R09), and the tree is built and repaired with the default width's RC.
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

# pin stage
# The clock gates and the OR go beside the trunk's root at the core centre.
# Left by the clock pins, the OR drove 65 um of root wire and the two root
# cells, and took 33 ps of the 78 ps pin stage at SS. The port buffers drive
# the longer wire to the gates, and they are much stronger.
if {$::env(CTS_PIN_STAGE_AT_ROOT)} {
  set root_x [expr {($core_x0 + $core_x1) / 2}]
  set root_y [expr {($core_y0 + $core_y1) / 2}]
  foreach name {u_hi_gate u_sys_gate u_scan_gate u_core_or} {
    set cell [$block findInst u_clock_control.$name.u_cell]
    if {$cell eq "NULL"} {
      error "no clock cell u_clock_control.$name.u_cell"
    }
    $cell setLocation $root_x $root_y
  }
}

# The side muxes stand far from the pins (the output side's about 200 um),
# and with them on the same net a port buffer was 8 to 10 ps slower into the
# core's gate. Each port buffer that feeds a mux therefore feeds it through a
# buffer of its own.
set side_feeds 0
foreach port [expr {$::env(CTS_SIDE_FEEDS) ? {clk_sys clk_scan clk_fe} : {}}] {
  set buffer ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match ${port}_port_buffer* [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "no port buffer on $port"
  }
  set net [[$buffer findITerm Y] getNet]
  set mux_pins {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match u_clock_control.u_*_mux.u_cell [[$iterm getInst] getName]]} {
      lappend mux_pins $iterm
    } else {
      incr others
    }
  }
  if {$mux_pins eq "" || $others == 0} continue
  lassign [$buffer getLocation] x y
  set feed [buffer_cell [find_master $::env(CLOCK_PORT_BUFFER)] ${port}_side_feed $x $y $net]
  foreach iterm $mux_pins {
    $iterm disconnect
    $iterm connect $feed
  }
  incr side_feeds
}
puts "pin stage: [expr {$::env(CTS_PIN_STAGE_AT_ROOT) ? {gates and OR at the root} : {gates and OR by the pins}}], $side_feeds side feeds"

# side trees
detailed_placement
estimate_parasitics -placement
set_cts_config -apply_ndr none
clock_tree_synthesis \
  -clk_nets {clk_in clk_out} \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -dont_use_dummy_load

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "clock tree"
save_stage 4_1_cts.odb
