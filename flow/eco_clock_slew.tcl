# Clock nets of the routed block whose slew at SS is over a limit at some sink
#
# The closing ECO keeps the routes of the clock nets that no change touches,
# so a clock net that the detailed route left slow would stay slow. On R11's
# route leaf_8_clk reached 90.8 ps at SS and 88.4 ps at TT at the
# deinterleaver's gather[0] registers (23 to 29 ps of wire from its buffer),
# while the full route of R11's first ECO gave the same pins 34.6 ps at TT.
# Such nets are routed again. The routed block's extracted parasitics are
# read at SS only, before any change, and the clock pins' slews are taken in
# the flow's SDC, with every clock propagated.
proc clock_nets_over_slew {spef limit_ps} {
  read_spef -corner ss $spef
  set worst [dict create]
  set pins [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */clk]]
  if {![llength $pins]} {
    error "no clock pin found"
  }
  # get_property gives the slew in the SDC's time unit, ps
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $worst $name] || [lindex [dict get $worst $name] 0] < $slew} {
      dict set worst $name [list $slew [get_full_name $pin]]
    }
  }
  dict for {name figure} $worst {
    puts [format "clock net %s: %.1f ps at %s, routed again" $name {*}$figure]
  }
  puts "clock pins timed: [llength $pins]; clock nets over $limit_ps ps at SS, routed again: [dict size $worst]"
  return [dict keys $worst]
}
