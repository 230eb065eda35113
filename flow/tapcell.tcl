# Rows cut around the macros, then well taps
source flow/load.tcl
read_db $::env(STAGE_DIR)/2_3_pins.odb

set halo $::env(MACRO_HALO_UM)
# Every cell must lie within 30 um of a tap along both wells, and the taps
# alternate between rows, so 25 um in a row leaves margin.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

save_stage 2_4_tapcell.odb
