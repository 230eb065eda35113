# Plain SDC of one mode at one corner, from the final block and its parasitics
read_db $::env(STAGE_DIR)/6_final.odb
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEWS_DIR)/$::env(DESIGN)_$corner.spef
set_cmd_units -time ps -capacitance fF

# mode constraints without input drivers
# A driving cell on the clock port would be counted into every arc of the
# timing model, so the views leave the drive to the top.
set mode $::env(VIEW_MODE)
set source [open $::env(VIEW_SDC)]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\M.*$} $text "" text
set sdc $::env(STAGE_DIR)/view_${mode}_$corner.sdc
set target [open $sdc w]
puts -nonewline $target $text
close $target

set ::clock_tree_built 1
read_sdc $sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# slacks for the read-back in sta
set slacks [open $::env(STAGE_DIR)/view_${mode}_${corner}_slacks.txt w]
puts $slacks "design [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd max] [sta::total_negative_slack_cmd min]"
foreach port [concat [all_inputs] [all_outputs]] {
  puts $slacks "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $slacks

# clock sinks below the clock selection
# A sink counts once its clock has passed a cell with more than one input
# (clock gate, OR, mux), so the enable-chain flops at the clock pins are left
# out, as in the clock check.
proc selects {cell} {
  global input_counts
  set master [get_property $cell ref_name]
  if {![info exists input_counts($master)]} {
    set input_counts($master) [llength [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return [expr {$input_counts($master) > 1}]
}

proc clock_sinks {clock} {
  set below {}
  set ahead {}
  set visited [dict create]
  set frontier {}
  foreach source [get_property $clock sources] {
    lappend frontier [list $source 0]
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item driver passed
      set loads [$driver connected_pin_iterator]
      while {[$loads has_next]} {
        set pin [$loads next]
        if {[get_property $pin direction] ne "input" || [$pin is_top_level_port]} continue
        set name [get_full_name $pin]
        if {[dict exists $visited $name]} continue
        dict set visited $name 1
        set cell [get_cells -of_objects $pin]
        set sink 0
        set outputs {}
        foreach edge [get_timing_edges -from $pin] {
          set role [$edge role]
          if {$role eq "Reg Clk to Q" || $role eq "Latch En to Q"} {
            set sink 1
          } elseif {$role eq "combinational"} {
            lappend outputs [$edge to_pin]
          }
        }
        if {$sink} {
          if {$passed} {
            lappend below $pin
          } else {
            lappend ahead $pin
          }
          continue
        }
        set passed_here [expr {$passed || [selects $cell]}]
        foreach output [lsort -unique $outputs] {
          lappend next [list $output $passed_here]
        }
      }
      $loads finish
    }
    set frontier $next
  }
  return [list $below $ahead]
}

# insertion from the clock pin, late arrivals with the mode's derates
set insertion_lines {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set port [lindex [get_property $clock sources] 0]
  set start [get_property $port arrival_max_rise]
  lassign [clock_sinks $clock] below ahead
  set arrivals {}
  foreach pin $below {
    if {$clock_name ni [lmap other [get_property $pin clocks] {get_full_name $other}]} continue
    lappend arrivals [expr {[get_property $pin arrival_max_rise] - $start}]
  }
  if {[llength $arrivals] == 0} {
    error "$clock_name reaches no register or macro below the clock selection"
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend insertion_lines [format "#   %-9s %6d %9.1f %7.1f %7.1f %6d" $clock_name [llength $arrivals] \
    [lindex $arrivals 0] $mean [lindex $arrivals end] [llength $ahead]]
}

# constraints as the timer holds them
set written $::env(STAGE_DIR)/view_${mode}_${corner}_written.sdc
write_sdc -no_timestamp $written
set source [open $written]
set text [read $source]
close $source
set text [string map [list "\\\n" ""] $text]

# Port delays against a register's clock pin become plain numbers. The timer
# takes the pin's late arrival for every -max delay and its early one for
# every -min delay, an input's counting forward and an output's backward.
set references [dict create]
set lines {}
foreach line [split $text "\n"] {
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
          $line -> command kind value middle reference tail]} {
    lappend lines $line
    continue
  }
  if {[string match "*-clock_fall*" $middle]} {
    error "a falling-edge reference is not resolved: $line"
  }
  if {![regexp {\[get_clocks \{(\S+)\}\]} $middle -> clock_name]} {
    error "no clock on a port delay: $line"
  }
  set pin [get_pins $reference]
  set pin_clocks [lmap other [get_property $pin clocks] {get_full_name $other}]
  if {$pin_clocks ne [list $clock_name]} {
    error "$reference carries {$pin_clocks}, not $clock_name alone"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set references $clock_name [list $reference $early $late]
  set sides [regexp -all -inline -- {-max|-min} $middle]
  if {[llength $sides] == 0} {
    set sides {-max -min}
  }
  set words [regsub -all -- { -m(ax|in)\M} $middle ""]
  foreach side $sides {
    if {$kind eq "input"} {
      set shift [expr {$side eq "-max" ? $late : $early}]
    } else {
      set shift [expr {$side eq "-max" ? -$late : -$early}]
    }
    lappend lines [format "%s %.3f %s %s%s" $command [expr {$value + $shift}] $words $side $tail]
  }
}
if {[dict size $references] == 0} {
  error "no port delay with a reference pin was found in $written"
}

# the view
set name $::env(DESIGN)_${mode}_$corner
set view [open $::env(VIEWS_DIR)/$name.sdc w]
puts $view "# $::env(DESIGN), mode [string toupper $mode] at [string toupper $corner], written by flow/write_sdc.tcl"
puts $view "# from the final database and its extracted parasitics. Times in ps, capacitances in fF."
puts $view "#"
puts $view "# Clocks are propagated from the block's clock pins. Port delays count from the"
puts $view "# clock edge at the pin. They were set against the mean clock arrival at the"
puts $view "# registers and are resolved here with these arrivals:"
dict for {clock_name reference} $references {
  lassign $reference pin early late
  puts $view [format "#   %-9s early %7.1f late %7.1f  at %s" $clock_name $early $late $pin]
}
puts $view "# Inputs have no driving cell, so their drive is the top's."
puts $view "#"
puts $view "# Insertion from the clock pin to the register and macro clock pins below the"
puts $view "# clock selection, late arrivals with the derates below (ps):"
puts $view [format "#   %-9s %6s %9s %7s %7s %6s" clock sinks earliest mean latest ahead]
foreach line $insertion_lines {
  puts $view $line
}
puts $view ""
puts $view "set_units -time ps -capacitance fF"
puts $view [join $lines "\n"]
close $view
