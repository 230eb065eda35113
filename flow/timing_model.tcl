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

# mode constraints without input drivers
# A driving cell on the clock port would be counted into every arc of the
# model, so set_driving_cell is left out and the top supplies its own drive.
set mode $::env(VIEW_MODE)
set source [open $::env(VIEW_SDC)]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\M.*$} $text "" text
set sdc $::env(STAGE_DIR)/model_${mode}_$corner.sdc
set target [open $sdc w]
puts -nonewline $target $text
close $target

set ::clock_tree_built 1
read_sdc $sdc

set name $::env(DESIGN)_${mode}_$corner
write_timing_model -library_name $name -cell_name $::env(DESIGN) $::env(VIEWS_DIR)/$name.lib
