# Parasitics of the final block at one corner
read_db $::env(STAGE_DIR)/6_final.odb
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}

# The extraction rules hold no via resistance, so the kit's values go onto
# the technology first. set_layer_rc takes its units from the libraries.
source $::env(RC_TCL)

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)

# An unrouted database gives no SPEF and only a note, so a missing file stops here.
set spef $::env(VIEWS_DIR)/$::env(DESIGN)_$corner.spef
file delete $spef
write_spef $spef
if {![file exists $spef]} {
  error "no routed net was extracted"
}
