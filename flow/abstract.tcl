# LEF abstract of the final block
read_db $::env(STAGE_DIR)/6_final.odb

# Every layer that the block uses is blocked over its whole area, so the top
# routes across it only above M7.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN).lef
