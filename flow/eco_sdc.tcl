# One mode's SDC as the timer holds it, on the extracted routed block, for the closing ECO
source flow/load.tcl
source flow/eco_timing.tcl
set ::clock_tree_built 1
set eco_dir $::env(STAGE_DIR)/eco
set spef $eco_dir/routed.spef
file mkdir $eco_dir

read_db $::env(STAGE_DIR)/5_2_route.odb
read_corners
set_parasitics
if {[info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT)} {
  eco_extract $spef
}
read_spef -corner ss $spef
read_spef -corner ff $spef

# The port delays count from the register nearest the mean clock arrival at
# both corners, which the SDC helper finds only with its own mode loaded. The
# written SDC keeps that register as the reference pin, so that the ECO can
# read every mode into one session.
set mode $::env(ECO_MODE)
read_sdc [dict get [eco_modes] $mode]
set_cmd_units -time ps -capacitance fF
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set written $eco_dir/$mode.sdc
write_sdc -no_timestamp $written.body
set source [open $written.body]
set text [read $source]
close $source
file delete $written.body
if {![regexp -- {-reference_pin} $text]} {
  error "no port delay of $mode has a reference pin in the written SDC"
}
set target [open $written w]
puts $target "# $::env(DESIGN) $mode on 5_2_route.odb, written by flow/eco_sdc.tcl; times in ps"
puts $target "set_units -time ps -capacitance fF"
puts -nonewline $target $text
close $target
