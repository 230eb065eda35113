# Local ECO report: the changed block timed in every mode and corner, extracted
source flow/load.tcl
source flow/eco_timing.tcl
set ::clock_tree_built 1
set local_dir $::env(STAGE_DIR)/eco_local
set report_file $::env(STAGE_DIR)/5_4_eco_local_report.txt
file delete $report_file

proc read_file {name} {
  set source [open $name]
  set text [string trimright [read $source]]
  close $source
  return $text
}
# figures of the closing ECO's extracted block, as flow/eco_local.tcl timed them
set before [read_file $local_dir/before.dict]

set head [list "Local ECO of $::env(DESIGN) on 5_3_eco.odb, from flow/eco_local.tcl." \
  "Sign-off modes at SS and FF on extracted parasitics, with the mode SDCs' derates; times in ps." \
  "" "closing ECO" [eco_table $before] ""]
proc write_report {lines} {
  set file [open $::report_file w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
}

# A database passed on unchanged keeps the closing ECO's extraction and figures.
if {[file exists $local_dir/unchanged]} {
  write_report [list {*}$head [read_file $local_dir/applied.txt]]
  exit
}

read_db $::env(STAGE_DIR)/5_4_eco_local.odb
set modes [eco_modes]
eco_read_libraries
eco_define_scenes $modes
eco_extract $local_dir/eco_local.spef
eco_read_constraints $modes $local_dir/eco_local.spef
set after [eco_figures $modes]

set worse {}
dict for {scene row} $after {
  if {$scene eq "electrical"} continue
  if {![dict exists $before $scene]} {
    error "the closing ECO's figures have no scene $scene"
  }
  foreach column {0 3} {
    if {[lindex $row $column] < min(0, [lindex [dict get $before $scene] $column])} {
      lappend worse $scene
    }
  }
}
set report [list {*}$head "after the local ECO" [eco_table $after] "" [read_file $local_dir/applied.txt]]
if {[llength $worse]} {
  lappend report "Worse than the closing ECO, below zero: [join [lsort -unique $worse] {, }]."
}
write_report $report
