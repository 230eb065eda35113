# Closing ECO report: the changed and routed block timed in every mode and corner, extracted
source flow/load.tcl
source flow/eco_timing.tcl
set ::clock_tree_built 1
set eco_dir $::env(STAGE_DIR)/eco
set report_file $::env(STAGE_DIR)/5_3_eco_report.txt
file delete $report_file

read_db $::env(STAGE_DIR)/5_3_eco.odb
set source [open $eco_dir/before.txt]
set before_table [string trimright [read $source]]
close $source
set source [open $eco_dir/applied.txt]
set applied [split [string trimright [read $source]] "\n"]
close $source

set report [list "Closing ECO of $::env(DESIGN) on 5_2_route.odb, from flow/eco_fixes.tcl and flow/eco.tcl." \
  "Sign-off modes at SS and FF on extracted parasitics, with the mode SDCs' derates; times in ps." \
  "" "routed" $before_table ""]

# every mode and corner again, extracted
set modes [eco_modes]
eco_read_libraries
eco_define_scenes $modes
eco_extract $eco_dir/eco.spef
eco_read_constraints $modes $eco_dir/eco.spef
set after [eco_figures $modes]

lappend report "after the ECO" [eco_table $after] "" {*}$applied
set worse {}
set before_rows [dict create]
foreach line [split $before_table "\n"] {
  if {[regexp {^(\S+)\s+(ss|ff)\s+(.*)$} $line -> mode corner row]} {
    dict set before_rows ${mode}_$corner $row
  }
}
dict for {scene row} $after {
  if {$scene eq "electrical" || ![dict exists $before_rows $scene]} continue
  lassign [dict get $before_rows $scene] setup_before - - hold_before
  lassign $row setup_after - - hold_after
  if {$setup_after < min(0, $setup_before) || $hold_after < min(0, $hold_before)} {
    lappend worse $scene
  }
}
if {[llength $worse]} {
  lappend report "Worse than routed, below zero: [join $worse {, }]."
}
set file [open $report_file w]
puts $file [join $report "\n"]
close $file
puts [join $report "\n"]
