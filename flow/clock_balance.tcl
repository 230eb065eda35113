# Side trees delayed to the core's insertion, and leaves balanced
source flow/load.tcl
set ::clock_tree_built 1
load_stage 4_1_cts.odb

# Clock nets are routed on M6 and M7 from here on, so they are estimated there.
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)
set block [ord::get_db_block]

estimate_parasitics -placement
report_worst_slack -max -digits 1
set steps $::env(CTS_BALANCE)

# sinks of each tree below its root cell
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG|INV|CKINV)} $master]} {
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      lappend sinks {*}[tree_sinks [[$inst findITerm $output] getNet]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}
foreach {root cell} {clk u_core_or clk_in u_in_mux clk_out u_out_mux} {
  set root_cell($root) u_clock_control.$cell.u_cell
  set root_output [[$block findInst $root_cell($root)] findITerm Y]
  set sinks($root) [tree_sinks [$root_output getNet]]
  puts "$root: [llength $sinks($root)] sinks"
}

# side trees delayed to the core's insertion
# clk_sys reaches the core and the output side in FUNC_LO, and clk_scan reaches
# all three trees in SHIFT. The output side is delayed behind its mux, with
# clk_sys as in FUNC_LO, and then on the mux's clk_scan input, with clk_scan as
# in SHIFT: the core's clk_scan passes the scan gate into the OR, while the
# side's passes the mux alone, and with the first delay only the output side
# arrived about 25 ps earlier than the core in SHIFT than in FUNC_LO (R10 at
# SS: 291.5 ps against the core's 298 to 380). The input side is delayed on
# the mux's clk_scan input only, with clk_scan as in SHIFT, because clk_fe is
# asynchronous to the core and needs no delay.

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# A chain is made in OpenDB, because insert_buffer updates timing after each
# buffer and took minutes per hundred at this size. It goes between the net of
# a pin and the pin itself.
proc pin_chain {inst_name pin_name count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm $pin_name]
  set net [$pin getNet]
  lassign [$inst getLocation] x y
  $pin disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_${index}_clk]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $pin connect $net
}

# The chain goes between the mux and its tree, so that the mux keeps its load.
proc root_chain {inst_name count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
  set output [[$block findInst $inst_name] findITerm Y]
  set net [$output getNet]
  lassign [[$output getInst] getLocation] x y
  $output disconnect
  set source [odb::dbNet_create $block ${name}_clk]
  $source setSigType CLOCK
  $output connect $source
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    if {$index == $count - 1} {
      [$buffer findITerm Y] connect $net
    } else {
      set source [odb::dbNet_create $block ${name}_${index}_clk]
      $source setSigType CLOCK
      [$buffer findITerm Y] connect $source
    }
  }
}

set buffer_delay $::env(CTS_DELAY_STEP_PS)
if {"sides" in $steps} {
  # As in the modes' SDCs, the clocks that a mode stops are held low, so that
  # every arrival is the mode's own clock.
  set stopped {clk_hi clk_sys clk_fe}
  foreach {root test_mode held chain} [list clk_out 0 clk_hi root clk_out 1 $stopped scan clk_in 1 $stopped scan] {
    set_case_analysis $test_mode [get_ports test_mode]
    if {$held ne ""} {
      set_case_analysis 0 [get_ports $held]
    }
    set added 0
    set core [mean_arrival $sinks(clk)]
    set side [mean_arrival $sinks($root)]
    puts [format "%s: core %.1f ps, side %.1f ps" $root $core $side]
    # Each round adds four fifths of the buffers that the gap asks for, so that
    # a first guess of the buffer delay on the low side does not overshoot.
    # The last buffer goes in while the side is more than half a buffer early:
    # the chains scale less than the core from SS to FF, and a side left up to
    # a buffer early at SS came out 11 ps ahead of the core's earliest register
    # in SHIFT at FF (R12).
    while {$core - $side > $buffer_delay / 2.0} {
      set count [expr {max(1, int(0.8 * ($core - $side) / $buffer_delay))}]
      set before $side
      if {$chain eq "root"} {
        root_chain $root_cell($root) $count ${root}_delay_$added
      } else {
        pin_chain $root_cell($root) B1 $count ${root}_scan_delay_$added
      }
      global_connect
      estimate_parasitics -placement
      set side [mean_arrival $sinks($root)]
      set buffer_delay [expr {max($buffer_delay, ($side - $before) / $count)}]
      incr added $count
    }
    puts [format "%s: side %.1f ps after %d buffers, %.1f ps a buffer" $root $side $added $buffer_delay]
    unset_case_analysis [get_ports test_mode]
    if {$held ne ""} {
      unset_case_analysis [get_ports $held]
    }
  }
}

# leaf balancing
# Leaves below a datapath clock gate pass one more cell, and often a deeper
# tree, than the others. Within each tree, every leaf that arrives earlier than
# the tree's latest leaf by more than the window gets delay buffers ahead of its
# registers, so the spread closes without padding the leaves that are already
# near the latest.
proc tree_of_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match u_clock_control.* [$inst getName]]} {
      return [$net getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
}

proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
    if {[string match u_clock_control.* [$inst getName]]} continue
    set sinks {}
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "CLK" && [regexp {^(SDF|DFF|DLL)} $master]) || $pin in {clk wclk rclk}} {
        lappend sinks $iterm
        lappend pins "[[$iterm getInst] getName]/$pin"
      }
    }
    if {$sinks ne ""} {
      lappend leaves [list $net $sinks $pins [tree_of_net $net]]
    }
  }
  return $leaves
}

# The chain goes between a leaf net and its registers only, so that clock
# gates and buffers on the same net, and the leaves below them, keep their time.
# Its last cell drives the leaf's registers, so it is a leaf buffer: in R09 a
# delay buffer there drove 36 registers at 117 ps of clock slew at TT.
proc sink_chain {net sinks count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
  set last_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set cell [expr {$index == $count - 1 ? $last_master : $master}]
    set buffer [odb::dbInst_create $block $cell ${name}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_${index}_clk]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
}

if {"leaves" in $steps} {
  set_case_analysis 0 [get_ports test_mode]
  set window $::env(CTS_LEAF_WINDOW_PS)
  for {set round 0} {$round < 3} {incr round} {
    set leaves [clock_leaves]
    array unset latest
    set index 0
    foreach leaf $leaves {
      set tree [lindex $leaf 3]
      set mean($index) [mean_arrival [lindex $leaf 2]]
      if {![info exists latest($tree)] || $mean($index) > $latest($tree)} {
        set latest($tree) $mean($index)
      }
      incr index
    }
    set added 0
    set padded 0
    set index 0
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_sinks leaf_pins tree
      set steps_needed [expr {int(($latest($tree) - $window - $mean($index)) / $buffer_delay)}]
      if {$steps_needed > 0} {
        sink_chain $leaf_net $leaf_sinks $steps_needed leaf_delay_${round}_$index
        incr added $steps_needed
        incr padded
      }
      incr index
    }
    foreach tree [lsort [array names latest]] {
      puts [format "leaf balancing round %d: tree %s, latest leaf %.1f ps" $round $tree $latest($tree)]
    }
    puts [format "leaf balancing round %d: %d leaves, %d padded with %d buffers" $round [llength $leaves] $padded $added]
    if {$added == 0} break
    global_connect
    estimate_parasitics -placement
  }
  unset_case_analysis [get_ports test_mode]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_stage "clock tree"
save_stage 4_2_balance.odb
