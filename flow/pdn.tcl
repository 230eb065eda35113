# Power grid: M1/M2 rails, straps on M5 to M7, M7 straps as the block's pins
source flow/load.tcl
read_db $::env(STAGE_DIR)/2_4_tapcell.odb

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The chip feeds the block only where its M8 straps cross M7, 43.2 um apart
# along each strap, so the drop builds up on the way from those points. M6 and
# M7 carry it at the widest strap the kit allows, every 2.7 um. The M7 offset
# keeps a strap of the same net under every earlier crossing.
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart, and the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macros: the M5 straps cross them and reach their M4 supply pins
define_pdn_grid -name macros -macro -cells $::env(MACRO_MASTERS) \
  -halo "$::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM)"
# The register files draw 5.7 mW each through their M4 pins.
add_pdn_stripe -grid macros -layer M5 -width 0.312 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# every supply pin on its net; flow/pdn_check.tcl checks that both nets are
# whole, one net a session, beside the next stages
global_connect

save_stage 2_5_pdn.odb
