# Floorplan: netlist, core outline and routing tracks
source flow/load.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_corners
read_verilog $::env(STAGE_DIR)/1_synth.v
link_design $::env(DESIGN)

# fixed outline, and the utilization of the synthesized cells and macros in it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site ""
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set width $::env(CORE_WIDTH_UM)
set height $::env(CORE_HEIGHT_UM)
set margin_x [expr {round($::env(CORE_MARGIN_UM) / $site_width) * $site_width}]
set margin_y [expr {round($::env(CORE_MARGIN_UM) / $row_height) * $row_height}]
foreach {size step} [list $width $site_width $height $row_height $margin_x $site_width $margin_y $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "outline size $size um is off the $step um grid"
  }
}

puts [format "cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

set record [open $::env(STAGE_DIR)/2_1_floorplan.json w]
puts $record [format {{"cell_area_um2": %.3f, "macro_area_um2": %.3f, "core_width_um": %.3f, "core_height_um": %.3f}} \
  $cell_area $macro_area $width $height]
close $record

initialize_floorplan \
  -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]] \
  -site asap7sc7p5t
source $::env(TRACKS_TCL)

save_stage 2_1_floorplan.odb
