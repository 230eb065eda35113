# Placed timing of one mode at SS and FF, with the worst paths and the units they end in
source flow/load.tcl
read_db $::env(REPORT_DATABASE)
read_corners
set_parasitics
read_sdc $::env(REPORT_SDC)
estimate_parasitics -placement

set out $::env(REPORT_DIR)/$::env(REPORT_MODE)
puts "== $::env(REPORT_MODE)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $out.endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out.paths.txt

# failing endpoints by unit
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set name [get_full_name [$path pin]]
  set unit [join [lrange [split $name .] 0 2] .]
  dict incr units $unit
}
puts "failing endpoints by unit:"
dict for {unit count} $units {
  puts [format "  %6d %s" $count $unit]
}
