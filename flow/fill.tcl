# Filler cells and the final database, DEF, netlist and SDC
source flow/load.tcl
set ::clock_tree_built 1
load_stage $::env(FINAL_SOURCE)
source flow/patches.tcl
set patches [count_patches [ord::get_db_block]]
puts "patch shapes of the detailed router: $patches"
if {$patches == 0} {
  error "$::env(FINAL_SOURCE) has no patch shapes of the detailed router (see flow/patches.tcl)"
}

# fill
# Only the plain fillers are used. The decap cells carry M1 shapes, which can
# break spacing to wires that are already routed over empty sites.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
report_design_area

save_stage 6_final.odb

# hand-off files
set final $::env(STAGE_DIR)/6_final
write_def $final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final.v
write_sdc -no_timestamp $final.sdc
