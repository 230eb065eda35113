# Worst setup path of one mode at SS, pin by pin, for the layout picture
source flow/load.tcl

read_db $::env(WORST_DATABASE)
foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built [expr {[[ord::get_db_block] findInst trunk] ne "NULL"}]
read_sdc $::env(WORST_SDC)
set_cmd_units -time ps

# parasitics
if {$::env(WORST_SPEF) ne ""} {
  read_spef $::env(WORST_SPEF)
  set parasitics "SPEF [file tail $::env(WORST_SPEF)]"
} else {
  set_parasitics
  if {$::clock_tree_built} {
    set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set worst ""
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
}
if {$worst eq ""} {
  error "no setup path in $::env(WORST_SDC)"
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
}

# One line a pin: arrival, pin, instance (empty for a port) and master.
set file [open $::env(WORST_FILE) w]
puts $file "slack\t[format %.1f [get_property $worst slack]]"
puts $file "start\t[get_full_name [get_property $worst startpoint]]\t[clock_name [get_property $worst startpoint_clock]]"
puts $file "end\t[get_full_name [get_property $worst endpoint]]\t[clock_name [get_property $worst endpoint_clock]]"
puts $file "clocks\t[expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $file "parasitics\t$parasitics"
foreach point [get_property $worst points] {
  set pin [get_property $point pin]
  if {[$pin is_top_level_port]} {
    set inst ""
    set master port
  } else {
    set cell [get_cells -of_objects $pin]
    set inst [get_full_name $cell]
    set master [get_property $cell ref_name]
  }
  puts $file "pin\t[format %.1f [get_property $point arrival]]\t[get_full_name $pin]\t$inst\t$master"
}
close $file
puts "worst setup slack [format %.1f [get_property $worst slack]] ps, written to $::env(WORST_FILE)"
