# SDF and clock pin slews of a placed or final block at one corner
source flow/load.tcl

set corner $::env(SDF_CORNER)
if {$corner ni {ss ff}} {
  error "SDF_CORNER must be ss or ff, not $corner"
}
read_db $::env(SDF_DATABASE)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}

# parasitics
# SDF_SPEF=placement estimates the wires of a database ahead of routing, for
# trying the check out early. The make targets always give the extracted SPEF.
if {$::env(SDF_SPEF) eq "placement"} {
  set_parasitics
  set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)
  estimate_parasitics -placement
} else {
  read_spef $::env(SDF_SPEF)
  with_output_to_variable annotation {
    report_parasitic_annotation
  }
  puts $annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation report"
  }
  # A driver with no load has no wire, so the extraction writes no net for
  # it (unread macro outputs, a trunk tap over an empty band).
  with_output_to_variable listing {
    report_parasitic_annotation -report_unannotated
  }
  set loaded {}
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "unannotated driver $name not found"
    }
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      if {[[$iterator next] is_load]} {
        lappend loaded $name
        break
      }
    }
    $iterator finish
  }
  if {[llength $loaded] > 0} {
    error "[llength $loaded] of $unannotated unannotated drivers from $::env(SDF_SPEF) have loads, such as [lindex $loaded 0]"
  }
}

# ports loaded and driven as the mode constraints do
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

set sdf $::env(SDF_FILE)
file delete $sdf
write_sdf -divider . -digits 4 -no_timestamp $sdf
if {![file exists $sdf] || [file size $sdf] == 0} {
  error "no SDF written"
}

# The SDF gives one condition's minimum pulse width per pin, so the check
# looks the widths up in the Liberty at these slews.
set_cmd_units -time ns
set slews [open $::env(SDF_SLEWS) w]
puts $slews "# pin, largest rise and fall slew (ns) at $corner"
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  puts $slews "[get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
  incr count
}
close $slews
puts "slews of $count clock pins in $::env(SDF_SLEWS)"

# netlist of the same session, for a database that has none of its own
if {[info exists ::env(SDF_NETLIST)] && $::env(SDF_NETLIST) ne ""} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $::env(SDF_NETLIST)
}
