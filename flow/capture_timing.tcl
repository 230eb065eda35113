# Scan capture timing at one corner: worst setup and hold, and the worst hold paths
source flow/load.tcl

set corner $::env(CAPTURE_CORNER)
if {$corner ni {ss ff}} {
  error "CAPTURE_CORNER must be ss or ff, not $corner"
}
set out $::env(CAPTURE_DIR)/$corner

# design, one corner
read_db $::env(CAPTURE_DATABASE)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built [expr {[[ord::get_db_block] findInst trunk] ne "NULL"}]
read_sdc $::env(CAPTURE_SDC)
set_cmd_units -time ps

# parasitics
set spef_variable CAPTURE_SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
  read_spef $::env($spef_variable)
  set parasitics "SPEF $::env($spef_variable)"
} else {
  set_parasitics
  if {$::clock_tree_built} {
    set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# every loaded net annotated
# A driver without loads gets no estimate (unread macro outputs, a spare trunk
# branch), so only drivers with a load count.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "no parasitic annotation report:\n$annotation"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "unannotated driver $name not found"
  }
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[[$iterator next] is_load]} {
      lappend unannotated $name
      break
    }
  }
  $iterator finish
}
if {[llength $unannotated] > 0} {
  error "[llength $unannotated] loaded drivers without parasitics, such as [lindex $unannotated 0]"
}

# slack
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set worst [dict create]
foreach {side name} {max setup min hold} {
  set slack [sta::worst_slack_cmd $side]
  if {$slack > 1e20} {
    error "$::env(CAPTURE_SDC) times no $name path"
  }
  dict set worst $name [ps $slack]
}
puts "== capture $corner, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}], $parasitics"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 \
  > $out.setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -digits 1 \
  > $out.hold_paths.txt
set hold_paths [lrange [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
puts "10 worst hold paths (ps): slack, arrival at the start, capture clock latency, start, end"
foreach path $hold_paths {
  set start_arrival [get_property [lindex [get_property $path points] 0] arrival]
  puts [format "  %8s %7.1f %7s  %s -> %s" [ps [$path slack]] $start_arrival [ps [$path target_clk_delay]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# capture paths alone
# The totals above include the shift paths, because the scan flops keep a
# check on SI whatever the select.
set data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == D"]
foreach {side name} {max setup min hold} {
  set path [lindex [find_timing_paths -to $data_pins -path_delay $side -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $name path ends at a scan flop's D pin"
  }
  puts [format "worst %s at %d scan flop D pins: %s ps, %s" $name [llength $data_pins] [ps [$path slack]] \
    [get_full_name [get_property $path endpoint]]]
}

# failing endpoints by pin name
foreach {side name} {max setup min hold} {
  set kinds [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      dict incr kinds port
    } else {
      dict incr kinds [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
    }
  }
  set counts {}
  dict for {kind count} $kinds {
    lappend counts "$count $kind"
  }
  puts "failing $name endpoints: [expr {[llength $counts] ? [join $counts {, }] : "none"}]"
}

# verdict
set misses {}
dict for {name slack} $worst {
  if {$slack < 0} {
    lappend misses "$name $slack ps"
  }
}
puts "capture $corner: setup [dict get $worst setup] ps, hold [dict get $worst hold] ps"
if {[llength $misses] > 0} {
  error "capture timing failed at $corner: [join $misses {, }]"
}
