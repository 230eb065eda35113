# Closing ECO: the change list applied to the routed block, legalized and routed again
# flow/eco_report.tcl times the result in every mode and corner, in a session
# of its own.
source flow/load.tcl
set ::clock_tree_built 1
set eco_dir $::env(STAGE_DIR)/eco
file delete $::env(STAGE_DIR)/5_3_eco_report.txt $eco_dir/applied.txt

# The flow's SDC names the clocks, so that the global route finds the clock
# nets and holds them on the clock layers. Read without it, in R09's first
# full route, the router found no clock net (GRT-0019), routed the clock nets
# on the signal layers, and the routed clock changed.
load_stage 5_2_route.odb
set block [ord::get_db_block]
source flow/eco_clock_slew.tcl
set clock_reroute [clock_nets_over_slew $eco_dir/routed.spef $::env(ECO_CLOCK_REROUTE_SLEW_PS)]
set source [open $eco_dir/changes.txt]
set changes [split [string trim [read $source]] "\n"]
close $source

proc write_applied {lines} {
  set file [open $::eco_dir/applied.txt w]
  puts $file [join $lines "\n"]
  close $file
}

# pass-through
if {[llength $changes] == 0} {
  write_applied [list "No change: the routed database is passed on as it is."]
  save_stage 5_3_eco.odb
  exit
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

check_antennas
set antennas_routed [ant::antenna_violation_count]

# changes
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "change list names net $name, which does not exist"
  }
  return $net
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "change list names cell $name, which does not exist"
  }
  return $inst
}

proc note_nets {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set ::touched([$net getName]) 1
    }
  }
}

array set touched {}
array set moved {}
set added 0
set resized 0
set removed 0
foreach change $changes {
  set arguments [lrange $change 1 end]
  switch -- [lindex $change 0] {
    net {
      odb::dbNet_create $block [lindex $arguments 0]
    }
    cell {
      lassign $arguments name master_name x y orient
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name for $name"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set moved($name) 1
      incr added
    }
    master {
      lassign $arguments name master_name
      set inst [find_cell $name]
      note_nets $inst
      if {![$inst swapMaster [[ord::get_db] findMaster $master_name]]} {
        error "$name cannot take master $master_name"
      }
      set moved($name) 1
      incr resized
    }
    connect {
      lassign $arguments name pin net_name
      set iterm [[find_cell $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        set touched([$old getName]) 1
        $iterm disconnect
      }
      if {$net_name ne ""} {
        $iterm connect [find_net $net_name]
        set touched($net_name) 1
      }
    }
    port {
      lassign $arguments name net_name
      set bterm [$block findBTerm $name]
      set old [$bterm getNet]
      if {$old ne "NULL"} {
        set touched([$old getName]) 1
        $bterm disconnect
      }
      if {$net_name ne ""} {
        $bterm connect [find_net $net_name]
        set touched($net_name) 1
      }
    }
    remove_cell {
      set inst [find_cell [lindex $arguments 0]]
      note_nets $inst
      odb::dbInst_destroy $inst
      incr removed
    }
    remove_net {
      set net [find_net [lindex $arguments 0]]
      unset -nocomplain touched([$net getName])
      odb::dbNet_destroy $net
    }
    default {
      error "unknown change: $change"
    }
  }
}
global_connect

# legal placement of the new and resized cells
# Every other cell is locked in place, so that only these move. Where they
# find no room that way, the placer runs again with every cell free, and the
# cells that it moves are routed again as well.
set places [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists moved([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set failed [catch {detailed_placement}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$failed} {
  puts "the new and resized cells alone found no legal place, so every cell may move"
  detailed_placement
}
check_placement -verbose
set displaced 0
dict for {name place} $places {
  set inst [$block findInst $name]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    set moved($name) 1
    incr displaced
  }
}
puts "cells moved by legalization: $displaced"
foreach name [array names moved] {
  note_nets [$block findInst $name]
}

# The changed block is routed again in full, as in the global and detailed
# route stages. Routing only the nets that the changes touch failed twice: in
# R08 the detailed router stopped twice on a pin without an access point
# (DRT-1231), and in R09 it left 78 violations, mostly shorts on M2 between
# the new cells' nets and wires of nets that the changes did not touch, the
# same after 60 passes, each pass of a few seconds. The global route takes the
# trunk's wide rule off and the detailed route puts it back, as in the global
# route stage.
set touched_nets 0
foreach name [array names touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    incr touched_nets
  }
}
# Clock nets whose routed slew at SS is over ECO_CLOCK_REROUTE_SLEW_PS at some
# sink are routed again rather than kept (flow/eco_clock_slew.tcl).
foreach name $clock_reroute {
  set touched($name) 1
}
set rerouted 0
set kept_clock {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {$::env(ECO_KEEP_CLOCK_ROUTES) && [$net getSigType] eq "CLOCK" && ![info exists touched([$net getName])]} {
    lappend kept_clock $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  incr rerouted
}
puts "changes: $added cells added, $resized resized, $removed removed, $touched_nets nets touched, $rerouted nets routed again"
set rule_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rule_nets $net $rule
    $net setNonDefaultRule NULL
  }
}
foreach net $kept_clock {
  $net setSpecial
}
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $::env(STAGE_DIR)/congestion_eco.rpt \
  -verbose
foreach net $kept_clock {
  $net clearSpecial
}
puts "clock nets kept with their wires and guides: [llength $kept_clock]"
foreach {net rule} $rule_nets {
  $net setNonDefaultRule $rule
}
puts "wide rule off for global routing and on again: [expr {[llength $rule_nets] / 2}] nets"

# detailed route
# The router can stop on a pin without an access point (DRT-1231), next to a
# new cell. That net loses its wires, and the route is run again.
proc route_pass {name} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $::env(STAGE_DIR)/route_drc_$name.rpt \
        -save_guide_updates \
        -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set nets {}
    foreach line [split $log "\n"] {
      if {![string match *DRT-1231* $line] && ![string match -nocase "*access point*" $line]} continue
      foreach word [regexp -all -inline {[^\s(),']+} $line] {
        set word [string trimright $word .:]
        set net [[ord::get_db_block] findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
          set inst [[ord::get_db_block] findInst $inst_name]
          if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
            set net [[$inst findITerm $pin] getNet]
          }
        }
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $nets} {
          lappend nets [$net getName]
        }
      }
    }
    if {[llength $nets] == 0} {
      error "detailed route failed: $message"
    }
    puts "pins without access on [llength $nets] nets, their wires removed: [join $nets { }]"
    foreach net_name $nets {
      set wire [[[ord::get_db_block] findNet $net_name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  error "detailed route still fails after removing the wires of nets without pin access"
}
route_pass eco

# Rerouted nets can break the antenna rules again.
check_antennas -report_file $::env(STAGE_DIR)/antenna_eco.rpt
for {set round 1} {$round <= 3 && [ant::antenna_violation_count] > $antennas_routed} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 10
  route_pass eco_antenna_$round
  check_antennas -report_file $::env(STAGE_DIR)/antenna_eco.rpt
}
set antennas [ant::antenna_violation_count]
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "detailed route left $violations violations, see $::env(STAGE_DIR)/route_drc_*.rpt"
}
if {$antennas > $antennas_routed} {
  error "$antennas antenna violations, against $antennas_routed on the routed database"
}

write_applied [list \
  "$added cells added, $resized resized, $removed removed; $touched_nets nets touched; all $rerouted nets routed again." \
  "Detailed route: $violations violations. Antenna violations: $antennas (routed database: $antennas_routed)."]
save_stage 5_3_eco.odb
