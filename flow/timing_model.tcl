# Liberty model of the final block, one mode at one corner
read_db $::env(STAGE_DIR)/6_final.odb

# one corner's libraries and parasitics
# With both corners loaded, the fast model gets the slow clock-to-output, so
# each corner has a session of its own.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEWS_DIR)/$::env(DESIGN)_$corner.spef

# The plain SDC of the same mode and corner has no driving cell, which the
# model would otherwise count into every arc from the clock port.
set name $::env(DESIGN)_$::env(VIEW_MODE)_$corner
read_sdc $::env(VIEWS_DIR)/$name.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name $name -cell_name $::env(DESIGN) $::env(VIEWS_DIR)/$name.lib
