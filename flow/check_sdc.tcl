# Plain SDC of one mode at one corner, read back by OpenSTA with only the kit's Liberty, the netlist and the parasitics
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set name $::env(DESIGN)_${mode}_$corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_DIR)/$::env(DESIGN).v
link_design $::env(DESIGN)
read_spef $::env(VIEWS_DIR)/$::env(DESIGN)_$corner.spef

# A warning here means that a name or a command did not carry over.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(VIEWS_DIR)/$name.sdc} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
if {$failed || [regexp {Warning|Error} $warnings]} {
  error "$name.sdc does not read cleanly: $message"
}

# slacks against those of the session that wrote it
set written [open $::env(STAGE_DIR)/view_${mode}_${corner}_slacks.txt]
set expected [dict create]
foreach line [split [string trim [read $written]] "\n"] {
  dict set expected [lindex $line 0] [lrange $line 1 end]
}
close $written

set found [dict create design [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] \
  [sta::total_negative_slack_cmd max] [sta::total_negative_slack_cmd min]]]
foreach port [concat [all_inputs] [all_outputs]] {
  dict set found [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
}

set worst 0.0
set misses {}
dict for {key values} $expected {
  if {![dict exists $found $key]} {
    lappend misses "$key is missing"
    continue
  }
  foreach value $values other [dict get $found $key] {
    if {$value eq $other} continue
    if {![string is double -strict $value] || ![string is double -strict $other] || [regexp -nocase {inf|nan} $value$other]} {
      lappend misses "$key: $other against $value"
      continue
    }
    # The design's figures are in seconds, the ports' in ps.
    set difference [expr {abs($value - $other) * ($key eq "design" ? 1e12 : 1.0)}]
    set worst [expr {max($worst, $difference)}]
    if {$difference > 0.01} {
      lappend misses [format "%s: %s against %s" $key $other $value]
    }
  }
}
puts [format "%s: slacks of %d ports and the design, largest difference %.4f ps" $name [expr {[dict size $expected] - 1}] $worst]
if {[llength $misses] > 0} {
  error "$name.sdc times differently from the constraints it was written from: [join [lrange $misses 0 9] {; }]"
}
