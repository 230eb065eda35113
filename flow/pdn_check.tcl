# One supply net of the power grid checked whole: every shape connected
source flow/load.tcl
read_db $::env(STAGE_DIR)/2_5_pdn.odb
set net $::env(PDN_CHECK_NET)
check_power_grid -net $net
set file [open $::env(STAGE_DIR)/2_5_pdn_check_$net.txt w]
puts $file "check_power_grid -net $net passed on 2_5_pdn.odb"
close $file
