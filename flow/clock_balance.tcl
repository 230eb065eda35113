# Side trees delayed to the core's insertion, and leaves balanced
source flow/load.tcl
set ::clock_tree_built 1
load_stage 4_1_cts.odb
set block [ord::get_db_block]

# The flow SDC leaves test_mode free with an input delay, and its way through
# the mux selects would count as clock arrival, so it is held for measuring.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_worst_slack -max -digits 1
set steps $::env(CTS_BALANCE)

# sinks of each tree below its mux
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      lappend sinks {*}[tree_sinks [[$inst findITerm $output] getNet]]
    } else {
      lappend sinks [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}
foreach {root mux} {clk u_core_mux clk_in u_in_mux clk_out u_out_mux} {
  set mux_output [[$block findInst u_clock_control.$mux.u_cell] findITerm Y]
  set sinks($root) [tree_sinks [$mux_output getNet]]
  puts "$root: [llength $sinks($root)] sinks"
}

# side trees delayed to the core's insertion
# Every domain must meet one insertion, because clk_sys reaches the core and the
# output side in FUNC_LO and clk_scan reaches all three in SHIFT. From the mux
# outputs, buffers go ahead of each side's tree until its delay is within one
# buffer of the core's. clk_sys passes a clock gate and an OR ahead of the core
# mux only, so its way into the output mux takes matching buffers as well.

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc tree_delay {mux sinks} {
  set start [arrival $mux/Y]
  set total 0.0
  foreach sink $sinks {
    lassign $sink inst pin
    set total [expr {$total + [arrival "[$inst getName]/$pin"] - $start}]
  }
  return [expr {$total / [llength $sinks]}]
}

# A chain is made in OpenDB, because insert_buffer updates timing after each
# buffer and took minutes per hundred at this size.
proc delay_chain {inst input count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
  set pin [$inst findITerm $input]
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

proc root_chain {mux count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
  set output [[$block findInst $mux] findITerm Y]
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
  set core_delay [tree_delay u_clock_control.u_core_mux.u_cell $sinks(clk)]
  puts [format "core tree %.1f ps from its mux" $core_delay]
  foreach {root mux} {clk_in u_clock_control.u_in_mux.u_cell clk_out u_clock_control.u_out_mux.u_cell} {
    set added 0
    set delay [tree_delay $mux $sinks($root)]
    while {$core_delay - $delay > $buffer_delay} {
      set count [expr {int(($core_delay - $delay) / $buffer_delay)}]
      set before $delay
      root_chain $mux $count ${root}_delay_$added
      global_connect
      estimate_parasitics -placement
      set delay [tree_delay $mux $sinks($root)]
      set buffer_delay [expr {max($buffer_delay, ($delay - $before) / $count)}]
      incr added $count
    }
    puts [format "%s tree %.1f ps from its mux after %d buffers, %.1f ps a buffer" $root $delay $added $buffer_delay]
  }

  set core_input u_clock_control.u_core_mux.u_cell/A1
  set output_input u_clock_control.u_out_mux.u_cell/A1
  set gap [expr {[arrival $core_input] - [arrival $output_input]}]
  set count [expr {int($gap / $buffer_delay)}]
  if {$count > 0} {
    delay_chain [$block findInst u_clock_control.u_out_mux.u_cell] A1 $count clk_sys_delay
    global_connect
    estimate_parasitics -placement
  }
  puts [format "clk_sys at the core mux %.1f ps, at the output mux %.1f ps after %d buffers" \
    [arrival $core_input] [arrival $output_input] $count]
}

# leaf balancing
# Leaves below a datapath clock gate pass one more cell, and often a deeper
# tree, than the others. Each leaf that is early by more than a step gets delay
# buffers ahead of its driver, in rounds, until all are within a step of the latest.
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
      if {($pin eq "CLK" && [regexp {^(SDF|DFF)} $master]) || $pin in {clk wclk rclk}} {
        lappend sinks $iterm
        lappend pins "[[$iterm getInst] getName]/$pin"
      }
    }
    if {$sinks ne ""} {
      lappend leaves [list $net $sinks $pins]
    }
  }
  return $leaves
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The chain goes between a leaf net and its registers only, so that clock
# gates and buffers on the same net, and the leaves below them, keep their time.
proc sink_chain {net sinks count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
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
  for {set round 0} {$round < 3} {incr round} {
    set leaves [clock_leaves]
    set latest 0.0
    set index 0
    foreach leaf $leaves {
      set mean($index) [mean_arrival [lindex $leaf 2]]
      set latest [expr {max($latest, $mean($index))}]
      incr index
    }
    set added 0
    set index 0
    foreach leaf $leaves {
      set steps_needed [expr {int(($latest - $mean($index)) / $buffer_delay)}]
      if {$steps_needed > 0} {
        lassign $leaf leaf_net leaf_sinks
        sink_chain $leaf_net $leaf_sinks $steps_needed leaf_delay_${round}_$index
        incr added $steps_needed
      }
      incr index
    }
    puts [format "leaf balancing round %d: %d leaves, latest %.1f ps, %d buffers" $round [llength $leaves] $latest $added]
    if {$added == 0} break
    global_connect
    estimate_parasitics -placement
  }
}

unset_case_analysis [get_ports test_mode]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_stage "clock tree"
save_stage 4_2_balance.odb
