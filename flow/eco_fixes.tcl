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

# fixes
# Every mode and corner is a scene of this session, so each repair weighs the
# slack of all of them, and a hold buffer keeps the setup margin in every mode.
if {"electrical" in $misses} {
  repair_design -verbose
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
