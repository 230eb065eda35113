# Hillerod-SDM build and implementation flow

DESIGN   := hillerod_sdm
BUILD    ?= build/$(DESIGN)
THREADS  ?= 4
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
# Thread counts of the flow stages
# The placer and the routers give a different result at another thread count,
# so each stage runs at a fixed count, whatever THREADS says, and the count is
# part of the stage's hash.
FLOW_THREADS  := 8
ROUTE_THREADS := 12
FLOW_OPENROAD  := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
ROUTE_OPENROAD := openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
ORPYTHON := openroad -no_splash -python -exit
SIGNOFF  := signoff run signoff/$(DESIGN).toml

export DESIGN THREADS

# kit
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR  := $(PLATFORM)/lib/NLDM
LEF_DIR  := $(PLATFORM)/lef
MACROS   := fakeram7_2048x39 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64

corner_libs = $(foreach vt,$(2), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

VT_LIST     := LVT RVT SLVT
MACRO_LIBS  := $(MACROS:%=$(LIB_DIR)/%.lib)
export TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACROS:%=$(LEF_DIR)/%.lef)
export SS_LIBS   := $(call corner_libs,SS,$(VT_LIST)) $(MACRO_LIBS)
export FF_LIBS   := $(call corner_libs,FF,$(VT_LIST)) $(MACRO_LIBS)
export TT_LIBS   := $(call corner_libs,TT,$(VT_LIST)) $(MACRO_LIBS)
export MACRO_MASTERS := $(MACROS)
export RC_TCL    := $(PLATFORM)/setRC.tcl
export TRACKS_TCL := $(PLATFORM)/openRoad/make_tracks.tcl

# constraints
export FLOW_SDC := constraints/$(DESIGN)_flow.sdc
MODE_SDCS := $(wildcard constraints/$(DESIGN)_func_hi.sdc constraints/$(DESIGN)_func_lo.sdc constraints/$(DESIGN)_shift.sdc)

# synthesis
CELL_WRAPPERS := sdm_clock_gate sdm_clock_and sdm_clock_or sdm_clock_mux
RTL_DIR ?= rtl
export SYNTH_RTL   := $(filter-out $(CELL_WRAPPERS:%=$(RTL_DIR)/%.sv),$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_CELLS := $(CELL_WRAPPERS:%=flow/cells/%.v)
export SYNTH_PARAMS ?=
export SYNTH_LIBS := $(SS_LIBS)
export SYNTH_LOGIC_LIBS := $(call corner_libs,SS,$(VT_LIST))
export SYNTH_DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export SYNTH_PERIOD_PS := 1179
export SYNTH_ABC_SCRIPT := flow/abc_speed.script
export SYNTH_DRIVER := BUFx2_ASAP7_75t_L
export SYNTH_LOAD_FF := 3.898
export SYNTH_TIEHI := TIEHIx1_ASAP7_75t_L H
export SYNTH_TIELO := TIELOx1_ASAP7_75t_L L
export SYNTH_BUFFER := BUFx2_ASAP7_75t_L A Y
export SYNTH_ICG := ICGx1_ASAP7_75t_R
export SYNTH_ICG_MIN_FLOPS := 4
export SYNTH_GATE_ENABLES := step first_step second_step metric_load entry_write slot_write
export SYNTH_NO_SCAN_MODULES := sdm_sync sdm_reset_sync
# DFFHQx4 has no scan twin, and the weak xp cells route badly.
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_SETTINGS := $(SYNTH_PARAMS) $(SYNTH_PERIOD_PS) $(SYNTH_DRIVER) $(SYNTH_LOAD_FF) $(SYNTH_ICG) \
  $(SYNTH_ICG_MIN_FLOPS) $(SYNTH_GATE_ENABLES) $(SYNTH_NO_SCAN_MODULES) $(SYNTH_DONT_USE) $(VT_LIST)

# floorplan
# The outline was fixed at RTL freeze, at 52% utilization of that netlist.
export CORE_WIDTH_UM := 130.248
export CORE_HEIGHT_UM := 651.24
export CORE_MARGIN_UM := 1.08
export MACRO_CHANNEL_UM := 8
export MACRO_HALO_UM := 2
export PIN_LAYER_H := M4
export PIN_LAYER_V := M5
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
FLOORPLAN_SETTINGS := $(CORE_WIDTH_UM) $(CORE_HEIGHT_UM) $(CORE_MARGIN_UM) $(MACRO_CHANNEL_UM) \
  $(MACRO_HALO_UM) $(PIN_LAYER_H) $(PIN_LAYER_V) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# scan
export SCAN_CHAINS := 16
export SCAN_FLOP_MAP := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_ENABLE_PORT := scan_en
export SCAN_GATE_MASTER := $(SYNTH_ICG)
export SCAN_PORT_BUFFER := BUFx2_ASAP7_75t_L

# placement
export PLACE_DENSITY := 0.62
export CLOCK_PORTS := clk_hi clk_sys clk_fe clk_scan
export CLOCK_PORT_BUFFER := BUFx12f_ASAP7_75t_SL
export SYNTH_TIELO_PORT := TIELOx1_ASAP7_75t_L/L
export SYNTH_TIEHI_PORT := TIEHIx1_ASAP7_75t_L/H
export FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*
# R11's global route kept the margin (+20.3 ps in FUNC_HI at SS) and
# extraction took 7.2 ps of it (+13.1 ps), so setup is repaired 20 ps clear.
export SETUP_MARGIN_PS := 20
export REPAIR_TNS_PCT := 20
export CLOCK_WIRE_LAYER := M5
PLACE_SETTINGS := $(PLACE_DENSITY) $(FLOW_DONT_USE) $(CLOCK_WIRE_LAYER) $(CLOCK_PORTS) $(CLOCK_PORT_BUFFER) \
  $(SYNTH_TIELO_PORT) $(SYNTH_TIEHI_PORT)
REPAIR_SETTINGS := $(FLOW_DONT_USE) $(SETUP_MARGIN_PS) $(REPAIR_TNS_PCT) $(CLOCK_WIRE_LAYER)

B := $(BUILD)
export STAGE_DIR := $(B)

.PHONY: all synth floorplan pdn place_global repair place cts balance cts_repair global_route route eco ci early check test-flow \
  timing-report clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# content stamps
# A stage reruns when the hash of its inputs and settings changes, because the
# checkout is laid anew in every session while build/ is kept. Each make
# writes its own temporary stamp, since CI runs two makes on one build.
$(B)/%.hash: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { printf '%s\n' '$(HASH_SETTINGS)' 'threads $(STAGE_THREADS)'; sha256sum $(HASH_FILES); } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $* changed"; fi
FORCE:
STAGE_THREADS = $(FLOW_THREADS)

define run_stage
	@echo "== $(1)"
	@mkdir -p $(B)/logs
	@/usr/bin/time -f "$(1): %e s, %M kB" -a -o $(B)/stage_times.txt $(2) > $(B)/logs/$(1).log 2>&1 || { tail -40 $(B)/logs/$(1).log; exit 1; }
	@bash flow/unmatched_constraints.sh $(B)/logs/$(1).log
endef

# synthesis
synth: $(B)/1_synth.v
$(B)/synth.hash: HASH_FILES = $(SYNTH_RTL) $(SYNTH_CELLS) flow/synth.tcl $(SYNTH_ABC_SCRIPT)
$(B)/synth.hash: HASH_SETTINGS = $(SYNTH_SETTINGS)
$(B)/1_synth.v: $(B)/synth.hash
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)
	@grep -A3 "Chip area" $(B)/synth_stat.txt | head -4

# floorplan, macros, pins and taps
floorplan: $(B)/2_4_tapcell.odb
$(B)/floorplan.hash: HASH_FILES = flow/floorplan.tcl flow/load.tcl flow/place_macros.py flow/place_pins.py flow/tapcell.tcl
$(B)/floorplan.hash: HASH_SETTINGS = $(FLOORPLAN_SETTINGS)
$(B)/2_1_floorplan.odb: $(B)/1_synth.v $(B)/floorplan.hash
	$(call run_stage,2_1_floorplan,$(FLOW_OPENROAD) flow/floorplan.tcl)
$(B)/2_2_macros.odb: $(B)/2_1_floorplan.odb
	$(call run_stage,2_2_macros,$(ORPYTHON) flow/place_macros.py $< $@)
$(B)/2_3_pins.odb: $(B)/2_2_macros.odb
	$(call run_stage,2_3_pins,$(ORPYTHON) flow/place_pins.py $< $@)
$(B)/2_4_tapcell.odb: $(B)/2_3_pins.odb
	$(call run_stage,2_4_tapcell,$(FLOW_OPENROAD) flow/tapcell.tcl)

# power grid
PDN_CHECKS := $(B)/2_5_pdn_check_VDD.txt $(B)/2_5_pdn_check_VSS.txt
pdn: $(B)/2_5_pdn.odb $(PDN_CHECKS)
$(B)/pdn.hash: HASH_FILES = flow/pdn.tcl
$(B)/2_5_pdn.odb: $(B)/2_4_tapcell.odb $(B)/pdn.hash
	$(call run_stage,2_5_pdn,$(FLOW_OPENROAD) flow/pdn.tcl)
# Each net is checked whole in a session of its own, about two minutes each,
# beside scan swap and global placement. The stitched placement waits for
# both checks but is not rebuilt when a check runs again.
# Like every stage, a check reruns when its script's content changes, not its date.
$(B)/pdn_check.hash: HASH_FILES = flow/pdn_check.tcl
$(B)/2_5_pdn_check_%.txt: $(B)/2_5_pdn.odb $(B)/pdn_check.hash
	$(call run_stage,2_5_pdn_check_$*,env PDN_CHECK_NET=$* $(FLOW_OPENROAD) flow/pdn_check.tcl)

# scan flops
$(B)/scan_swap.hash: HASH_FILES = flow/scan_swap.py
$(B)/scan_swap.hash: HASH_SETTINGS = $(SCAN_FLOP_MAP) $(SCAN_ENABLE_PORT) $(SCAN_GATE_MASTER)
$(B)/2_6_scan.odb: $(B)/2_5_pdn.odb $(B)/scan_swap.hash
	$(call run_stage,2_6_scan,$(ORPYTHON) flow/scan_swap.py $< $@ $(B)/1_synth_no_scan.txt)

# global placement, then chains stitched by location
place_global: $(B)/3_2_stitch.odb
$(B)/global_place.hash: HASH_FILES = flow/load.tcl flow/global_place.tcl $(FLOW_SDC)
$(B)/global_place.hash: HASH_SETTINGS = $(PLACE_SETTINGS)
$(B)/3_1_global_place.odb: $(B)/2_6_scan.odb $(B)/global_place.hash
	$(call run_stage,3_1_global_place,$(FLOW_OPENROAD) flow/global_place.tcl)
$(B)/scan_stitch.hash: HASH_FILES = flow/scan_stitch.py flow/check_constraints.tcl
$(B)/scan_stitch.hash: HASH_SETTINGS = $(SCAN_CHAINS) $(SCAN_PORT_BUFFER)
$(B)/3_2_stitch.odb: $(B)/3_1_global_place.odb $(B)/scan_stitch.hash | $(PDN_CHECKS)
	$(call run_stage,3_2_stitch,$(ORPYTHON) flow/scan_stitch.py $< $@ $(B)/scan_chains.txt)
	$(call run_stage,3_2_constraints,env CHECK_DATABASE=3_2_stitch.odb $(FLOW_OPENROAD) flow/check_constraints.tcl)

# repair at SS and FF, then legal placement
repair: $(B)/3_3_repair.odb
$(B)/repair.hash: HASH_FILES = flow/load.tcl flow/repair.tcl $(FLOW_SDC)
$(B)/repair.hash: HASH_SETTINGS = $(REPAIR_SETTINGS)
$(B)/3_3_repair.odb: $(B)/3_2_stitch.odb $(B)/repair.hash
	$(call run_stage,3_3_repair,$(FLOW_OPENROAD) flow/repair.tcl)
place: $(B)/3_4_placed.odb
$(B)/detail_place.hash: HASH_FILES = flow/load.tcl flow/detail_place.tcl $(FLOW_SDC)
$(B)/3_4_placed.odb: $(B)/3_3_repair.odb $(B)/detail_place.hash
	$(call run_stage,3_4_detail_place,$(FLOW_OPENROAD) flow/detail_place.tcl)

# clock trees
export CTS_TRUNK_CELLS := BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_TRUNK_LEVELS := 2
export CTS_WIRE_LAYERS := M6 M7
export CTS_TRUNK_WIDTH := 0.16
export CTS_TRUNK_SPACING := 0.096
export CTS_REGION_COLUMNS := 2
export CTS_PIN_STAGE_AT_ROOT := 0
export CTS_SIDE_FEEDS := 0
export CTS_REGION_CELL := BUFx24_ASAP7_75t_SL
export CTS_REGION_PULL := 0
export CTS_TAP_CELL := BUFx16f_ASAP7_75t_SL
export CTS_TAP_FANOUT := 8
export CTS_TAP_SPAN_UM := 80
export CTS_REGION_FANOUT := 12
export CTS_LEAF_BUFFER := BUFx12f_ASAP7_75t_SL
export CTS_GATE_CELL := ICGx8DC_ASAP7_75t_SL
export CTS_MACRO_BUFFER := BUFx12f_ASAP7_75t_SL
export CTS_LEAF_SINKS := 64
export CTS_GATE_SINKS := 40
export CTS_LEAF_SPAN_UM := 50
# side trees
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
export CTS_BUFFERS := BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE := 16
export CTS_CLUSTER_DIAMETER_UM := 40
# The delay chains are SLVT like the core tree, so that they scale alike from SS to FF.
export CTS_DELAY_BUFFER := BUFx4_ASAP7_75t_SL
export CTS_DELAY_STEP_PS := 20
export CTS_LEAF_WINDOW_PS := 30
export CTS_BALANCE ?= sides leaves
CTS_SETTINGS := $(CTS_TRUNK_CELLS) $(CTS_TRUNK_LEVELS) $(CTS_WIRE_LAYERS) $(CTS_TRUNK_WIDTH) $(CTS_TRUNK_SPACING) \
  $(CTS_REGION_COLUMNS) $(CTS_PIN_STAGE_AT_ROOT) $(CTS_SIDE_FEEDS) $(CTS_REGION_CELL) $(CTS_REGION_PULL) $(CTS_REGION_FANOUT) $(CTS_TAP_CELL) $(CTS_TAP_FANOUT) $(CTS_TAP_SPAN_UM) \
  $(CTS_LEAF_BUFFER) $(CTS_GATE_CELL) $(CTS_MACRO_BUFFER) $(CTS_LEAF_SINKS) $(CTS_GATE_SINKS) $(CTS_LEAF_SPAN_UM) \
  $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER_UM)
BALANCE_SETTINGS := $(CTS_SETTINGS) $(CTS_DELAY_BUFFER) $(CTS_DELAY_STEP_PS) $(CTS_LEAF_WINDOW_PS) $(CTS_BALANCE)
cts: $(B)/4_1_cts.odb
$(B)/cts.hash: HASH_FILES = flow/load.tcl flow/cts.tcl $(FLOW_SDC)
$(B)/cts.hash: HASH_SETTINGS = $(CTS_SETTINGS) $(PLACE_SETTINGS)
$(B)/4_1_cts.odb: $(B)/3_4_placed.odb $(B)/cts.hash
	$(call run_stage,4_1_cts,$(FLOW_OPENROAD) flow/cts.tcl)
balance: $(B)/4_2_balance.odb
$(B)/balance.hash: HASH_FILES = flow/load.tcl flow/clock_balance.tcl $(FLOW_SDC)
$(B)/balance.hash: HASH_SETTINGS = $(BALANCE_SETTINGS)
$(B)/4_2_balance.odb: $(B)/4_1_cts.odb $(B)/balance.hash
	$(call run_stage,4_2_balance,$(FLOW_OPENROAD) flow/clock_balance.tcl)

# repair with the trees built
# Hold moved by 29 ps from the global route's estimate to extraction at FF in
# R11 (+10.0 to -19.0 ps) and by 31 ps in R10. The closing ECO repairs hold on
# extracted figures, so the trees' stage keeps a small margin and leaves the
# rest to it.
export HOLD_MARGIN_PS := 10
export SCAN_OUT_GATE := AND2x2_ASAP7_75t_L
CTS_REPAIR_SETTINGS := $(REPAIR_SETTINGS) $(CTS_WIRE_LAYERS) $(HOLD_MARGIN_PS) $(SCAN_OUT_GATE) $(SCAN_CHAINS)
cts_repair: $(B)/4_3_repair.odb
$(B)/cts_repair.hash: HASH_FILES = flow/load.tcl flow/cts_repair.tcl $(FLOW_SDC)
$(B)/cts_repair.hash: HASH_SETTINGS = $(CTS_REPAIR_SETTINGS)
$(B)/4_3_repair.odb: $(B)/4_2_balance.odb $(B)/cts_repair.hash
	$(call run_stage,4_3_repair,$(FLOW_OPENROAD) flow/cts_repair.tcl)

# routing
# Global routing holds every clock net on M6 and M7, the trunk's layers.
export MIN_CLOCK_LAYER := M6
export ROUTING_ADJUSTMENT := 0.25
ROUTE_SETTINGS := $(CTS_REPAIR_SETTINGS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTING_ADJUSTMENT)
global_route: $(B)/5_1_global_route.odb
$(B)/global_route.hash: HASH_FILES = flow/load.tcl flow/global_route.tcl $(FLOW_SDC)
$(B)/global_route.hash: HASH_SETTINGS = $(ROUTE_SETTINGS)
$(B)/5_1_global_route.odb: $(B)/4_3_repair.odb $(B)/global_route.hash
	$(call run_stage,5_1_global_route,$(FLOW_OPENROAD) flow/global_route.tcl)
route: $(B)/5_2_route.odb
$(B)/detail_route.hash: HASH_FILES = flow/load.tcl flow/detail_route.tcl
$(B)/detail_route.hash: STAGE_THREADS = $(ROUTE_THREADS)
$(B)/detail_route.hash: HASH_SETTINGS = $(ROUTE_SETTINGS)
$(B)/5_2_route.odb: $(B)/5_1_global_route.odb $(B)/detail_route.hash
	$(call run_stage,5_2_route,$(ROUTE_OPENROAD) flow/detail_route.tcl)

# closing ECO
# The routed block is extracted, and each mode's SDC is resolved in a session
# of its own. Every mode and corner is then timed in one session, and one
# change list serves them all. The last session applies it to the routed
# block, legalizes and routes the changed cells and nets, and times every mode
# and corner again. With nothing to fix the block passes through unchanged.
export ECO_SDCS := $(MODE_SDCS)
# The ECO's full route moved hold at FF by up to 17 ps against the repair's
# estimate (R10: -3.1 ps after its ECO, -6.9 in sign-off, from a 10 ps
# margin), so hold is repaired to 20 ps.
export ECO_HOLD_MARGIN_PS := 20
# The closing ECO's own route moved setup by +1.1 ps against its change list's
# estimate in R11 (+13.4 to +14.5 ps) and by -6.1 ps in a rebuild of R11
# at other thread counts (+13.6 to +7.5 ps), so setup is kept 10 ps clear.
export ECO_SETUP_MARGIN_PS := 10
# Drivers of nets that stay over the slew limit after repair_design are sized
# up, in at most this many rounds (flow/eco_fixes.tcl).
export ECO_SLEW_ROUNDS := 4
export ECO_SLEW_BUFFER := BUFx4f_ASAP7_75t_R
# Slew is repaired to 5% under the limit: R11's full ECO route took 19 pins
# that no change touched from within the limit to 320.0 to 320.6 ps. A net
# over 60 um with at most 4 loads and a driver weaker than the buffer, whose
# slew is over 65% of the limit, gets a buffer at its middle: a 102 um net
# read 278 ps before that route and 404 ps after it.
export ECO_SLEW_MARGIN_PCT := 5
export ECO_LONG_NET_UM := 60
export ECO_LONG_NET_SLEW_PCT := 65
export ECO_LONG_NET_LOADS := 4
# The scan_in ports' paths to their chains' first registers are repaired to
# 40 ps of hold, one buffer a round, where setup keeps the margin and 30 ps
# more: their routed hold came out 23 to 26 ps under the repair's estimate in
# R10 and R11.
export ECO_PORT_HOLD_PORTS := scan_in[*]
export ECO_PORT_HOLD_MARGIN_PS := 40
export ECO_PORT_HOLD_ROUNDS := 4
export ECO_PORT_HOLD_SETUP_PS := 30
export ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_R
# The clock nets that no change touches keep their wires and guides through
# the ECO's route (flow/eco.tcl): marked special, the global route leaves them
# alone. Routed again, as in R11's first ECO, their wires came out different,
# and one region's clock arrived 25 ps later at FF, which ate the hold margin.
export ECO_KEEP_CLOCK_ROUTES := 1
# except those whose routed slew at SS is over this at some sink
# (flow/eco_clock_slew.tcl): the clock slew limit is 60 ps at TT, which reads
# 8 to 11 ps under SS on R11's route; its slowest clock net read 90.8 ps at
# SS and 88.4 at TT, the next two 63.5 and 61.4 at SS and 52.4 and 53.1 at
# TT. A clock net routed again moves its sinks' latency, so only nets well
# over are.
export ECO_CLOCK_REROUTE_SLEW_PS := 65
ECO_SETTINGS := $(ROUTE_SETTINGS) $(FLOW_DONT_USE) $(ECO_HOLD_MARGIN_PS) $(ECO_SETUP_MARGIN_PS) $(ECO_SLEW_ROUNDS) $(ECO_SLEW_BUFFER) \
  $(ECO_SLEW_MARGIN_PCT) $(ECO_LONG_NET_UM) $(ECO_LONG_NET_SLEW_PCT) $(ECO_LONG_NET_LOADS) $(ECO_PORT_HOLD_PORTS) $(ECO_PORT_HOLD_MARGIN_PS) \
  $(ECO_PORT_HOLD_ROUNDS) $(ECO_PORT_HOLD_SETUP_PS) $(ECO_HOLD_BUFFER)
# The change list and its application are stages of their own, so that a
# change to the second reuses the first.
eco: $(B)/5_3_eco.odb
$(B)/eco_fixes.hash: HASH_FILES = flow/load.tcl flow/eco_timing.tcl flow/eco_sdc.tcl flow/eco_fixes.tcl \
  $(MODE_SDCS) $(RCX_RULES)
$(B)/eco_fixes.hash: HASH_SETTINGS = $(ECO_SETTINGS)
$(B)/eco/changes.txt: $(B)/5_2_route.odb $(B)/eco_fixes.hash
	@rm -rf $(B)/eco
	$(call run_stage,5_3_eco_sdc_func_hi,env ECO_MODE=func_hi ECO_EXTRACT=1 $(FLOW_OPENROAD) flow/eco_sdc.tcl)
	$(call run_stage,5_3_eco_sdc_func_lo,env ECO_MODE=func_lo $(FLOW_OPENROAD) flow/eco_sdc.tcl)
	$(call run_stage,5_3_eco_sdc_shift,env ECO_MODE=shift $(FLOW_OPENROAD) flow/eco_sdc.tcl)
	$(call run_stage,5_3_eco_fixes,$(FLOW_OPENROAD) flow/eco_fixes.tcl)
$(B)/eco.hash: HASH_FILES = flow/load.tcl flow/eco_timing.tcl flow/eco.tcl flow/eco_clock_slew.tcl flow/eco_report.tcl $(FLOW_SDC) \
  $(MODE_SDCS) $(RCX_RULES)
$(B)/eco.hash: STAGE_THREADS = $(ROUTE_THREADS)
$(B)/eco.hash: HASH_SETTINGS = $(ECO_SETTINGS) $(ECO_KEEP_CLOCK_ROUTES) $(ECO_CLOCK_REROUTE_SLEW_PS)
$(B)/5_3_eco.odb: $(B)/eco/changes.txt $(B)/eco.hash
	$(call run_stage,5_3_eco,$(ROUTE_OPENROAD) flow/eco.tcl)
	$(call run_stage,5_3_eco_report,$(FLOW_OPENROAD) flow/eco_report.tcl)

# local ECO
# The closing ECO's database, extracted by its report, gets hold buffers where
# hold stays under ECO_LOCAL_HOLD_MARGIN_PS in some mode and corner, larger
# drivers or buffers where slew is over the limit less ECO_SLEW_MARGIN_PCT,
# and the nets so changed or named by the run's own reports are routed again,
# while every other wire is kept (flow/eco_local.tcl). The reports are the router's newest
# violation report of the route that the database holds and, where
# ECO_LOCAL_FINDINGS names one, a sign-off folder of this same database (for
# example build/signoff/$(DESIGN) after a sign-off with ECO_STAGE = 1). With
# nothing to fix the database is passed on unchanged.
export ECO_LOCAL_HOLD_MARGIN_PS := 10
export ECO_LOCAL_HOLD_ROUNDS := 3
# more endpoints than this under the margin stop the stage
export ECO_LOCAL_HOLD_MAX := 50
export ECO_LOCAL_FINDINGS ?=
# Each detailed-route call ends after this many passes of the router. A call
# that leaves violations is followed by one with the nets at them unrouted,
# up to this many calls.
export ECO_LOCAL_ROUTE_PASSES := 20
export ECO_LOCAL_ROUTE_ATTEMPTS := 3
# Pins over the slew limit get their driver sized up or a buffer in front of
# them, in at most this many rounds.
export ECO_LOCAL_SLEW_ROUNDS := 3
ECO_LOCAL_SETTINGS := $(ECO_SETTINGS) $(ECO_LOCAL_HOLD_MARGIN_PS) $(ECO_LOCAL_HOLD_ROUNDS) $(ECO_LOCAL_HOLD_MAX) \
  $(ECO_LOCAL_FINDINGS) $(ECO_LOCAL_ROUTE_PASSES) $(ECO_LOCAL_ROUTE_ATTEMPTS) $(ECO_LOCAL_SLEW_ROUNDS)
.PHONY: eco_local
eco_local: $(B)/5_4_eco_local.odb
$(B)/eco_local.hash: HASH_FILES = flow/load.tcl flow/eco_timing.tcl flow/route_rules.tcl flow/eco_slew.tcl flow/eco_local.tcl \
  flow/eco_local_report.tcl $(MODE_SDCS) $(RCX_RULES) $(wildcard $(ECO_LOCAL_FINDINGS)/report.json)
$(B)/eco_local.hash: STAGE_THREADS = $(ROUTE_THREADS)
$(B)/eco_local.hash: HASH_SETTINGS = $(ECO_LOCAL_SETTINGS)
$(B)/5_4_eco_local.odb: $(B)/5_3_eco.odb $(B)/eco_local.hash
	$(call run_stage,5_4_eco_local,$(ROUTE_OPENROAD) flow/eco_local.tcl)
	$(call run_stage,5_4_eco_local_report,$(FLOW_OPENROAD) flow/eco_local_report.tcl)

# fill and final database
# The placer fills each gap with fillers of its neighbours' Vt implant, so
# every Vt in use needs its own.
export FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
# ECO_STAGE = 0 builds the final database straight from the detailed route,
# for a routed run whose closing ECO has not run or is not kept. Release 1.0
# was built this way, because its ECO's route broke DRC (R09 record).
# ECO_STAGE = 1 builds it from the closing ECO, as release 1.3 was, and 2
# from the local ECO.
ECO_STAGE ?= 2
export FINAL_SOURCE := $(if $(filter 0,$(ECO_STAGE)),5_2_route.odb,$(if $(filter 1,$(ECO_STAGE)),5_3_eco.odb,$(if \
  $(filter 2,$(ECO_STAGE)),5_4_eco_local.odb)))
ifeq ($(FINAL_SOURCE),)
$(error ECO_STAGE is 0, 1 or 2)
endif
.PHONY: final gds views
final: $(B)/6_final.odb
$(B)/final.hash: HASH_FILES = flow/load.tcl flow/fill.tcl flow/patches.tcl $(FLOW_SDC)
$(B)/final.hash: HASH_SETTINGS = $(FILL_CELLS) $(FINAL_SOURCE)
$(B)/6_final.odb $(B)/6_final.def $(B)/6_final.v $(B)/6_final.sdc &: $(B)/$(FINAL_SOURCE) $(B)/final.hash
	$(call run_stage,6_final,$(FLOW_OPENROAD) flow/fill.tcl)

# GDS
PYTHON_EXE ?= python3
export KLAYOUT_TECH := $(PLATFORM)/KLayout/asap7.lyt
export CELL_GDS := $(wildcard $(PLATFORM)/gds/*.gds)
gds: $(B)/6_final.gds
$(B)/gds.hash: HASH_FILES = flow/gds.py
$(B)/gds.hash: HASH_SETTINGS = $(CELL_GDS) $(MACRO_MASTERS)
$(B)/6_final.gds: $(B)/6_final.def $(B)/gds.hash
	$(call run_stage,6_gds,$(PYTHON_EXE) flow/gds.py $< $@)

# hand-off views, each corner in a session of its own
export VIEWS_DIR := $(B)/views
export RCX_RULES := $(PLATFORM)/rcx_patterns.rules
VIEW_CORNERS := ss ff
VIEW_MODES := $(MODE_SDCS:constraints/$(DESIGN)_%.sdc=%)
VIEW_BASE := $(VIEWS_DIR)/$(DESIGN)
VIEW_SETS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode)_%))
views: $(VIEW_BASE).gds $(VIEW_BASE).lef $(VIEW_BASE).v $(VIEW_CORNERS:%=$(VIEW_BASE)_%.spef) \
  $(VIEW_SETS:%=$(VIEW_BASE)_%.sdc) $(VIEW_SETS:%=$(VIEW_BASE)_%.lib)

$(B)/abstract.hash: HASH_FILES = flow/abstract.tcl
$(VIEW_BASE).lef: $(B)/6_final.odb $(B)/abstract.hash
	@mkdir -p $(@D)
	$(call run_stage,6_abstract,$(OPENROAD) flow/abstract.tcl)

$(B)/extract.hash: HASH_FILES = flow/extract.tcl $(RCX_RULES)
$(VIEW_BASE)_%.spef: $(B)/6_final.odb $(B)/extract.hash
	@mkdir -p $(@D)
	$(call run_stage,6_extract_$*,env VIEW_CORNER=$* $(OPENROAD) flow/extract.tcl)

# Each plain SDC is read back by sta alone and must time the ports as the
# project's SDC did.
STA := sta -no_init -no_splash -exit -threads $(THREADS)
$(B)/sdc.hash: HASH_FILES = flow/write_sdc.tcl flow/check_sdc.tcl $(MODE_SDCS)
$(VIEW_BASE)_%_ss.sdc: $(VIEW_BASE)_ss.spef $(VIEW_BASE).v $(B)/sdc.hash
	$(call run_stage,6_sdc_$*_ss,env VIEW_MODE=$* VIEW_CORNER=ss VIEW_SDC=constraints/$(DESIGN)_$*.sdc $(OPENROAD) flow/write_sdc.tcl)
	$(call run_stage,6_sdc_check_$*_ss,env VIEW_MODE=$* VIEW_CORNER=ss $(STA) flow/check_sdc.tcl)
$(VIEW_BASE)_%_ff.sdc: $(VIEW_BASE)_ff.spef $(VIEW_BASE).v $(B)/sdc.hash
	$(call run_stage,6_sdc_$*_ff,env VIEW_MODE=$* VIEW_CORNER=ff VIEW_SDC=constraints/$(DESIGN)_$*.sdc $(OPENROAD) flow/write_sdc.tcl)
	$(call run_stage,6_sdc_check_$*_ff,env VIEW_MODE=$* VIEW_CORNER=ff $(STA) flow/check_sdc.tcl)

$(B)/model.hash: HASH_FILES = flow/timing_model.tcl
$(VIEW_BASE)_%_ss.lib: $(VIEW_BASE)_%_ss.sdc $(B)/model.hash
	$(call run_stage,6_model_$*_ss,env VIEW_MODE=$* VIEW_CORNER=ss $(OPENROAD) flow/timing_model.tcl)
$(VIEW_BASE)_%_ff.lib: $(VIEW_BASE)_%_ff.sdc $(B)/model.hash
	$(call run_stage,6_model_$*_ff,env VIEW_MODE=$* VIEW_CORNER=ff $(OPENROAD) flow/timing_model.tcl)

$(VIEW_BASE).v: $(B)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(VIEW_BASE).gds: $(B)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# figure tables of the integration notes, from the final database, its views
# and its sign-off report; RUN names the run that built the database
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
.PHONY: integration-tables
integration-tables: $(B)/6_final.odb views
	@test -n "$(RUN)" || { echo "name the run of $<, as in make integration-tables RUN=R05"; exit 1; }
	$(ORPYTHON) flow/integration_tables.py $< --views $(VIEWS_DIR) --config signoff/$(DESIGN).toml \
	  --report $(SIGNOFF_REPORT) --pending signoff/pending --run $(RUN) --out doc/integration_figures.rst

# gate-level checks of a netlist
NETLIST ?= $(B)/6_final.v
export GATE_WORK ?= $(B)/gate
.PHONY: gate-scan gate-xstart gate-switch gate-fails switch-assertion-fails
gate-scan:
	python3 tests/gate/scan_shift.py $(NETLIST) --chains $(B)/scan_chains.txt
gate-xstart:
	python3 tests/gate/xstart.py $(NETLIST)
gate-switch:
	python3 tests/gate/switch.py $(NETLIST)
gate-fails:
	GATE_FAILS=$(GATE_WORK)/fails bash tests/gate/check_fails.sh $(NETLIST)
switch-assertion-fails:
	GATE_FAILS=$(GATE_WORK)/fails bash tests/gate/switch_assertion_fails.sh

# rate switches with delays: SDF and clock pin slews of the final database at
# SS and FF, each corner in a session of its own, from the extracted
# parasitics of the views
SDF_BASE := $(B)/sdf/$(DESIGN)
SDF_FILES := $(foreach corner,ss ff,$(SDF_BASE)_$(corner).sdf $(SDF_BASE)_$(corner).slews)
SDF_CORNERS := $(foreach corner,ss ff,--corner $(corner) $(SDF_BASE)_$(corner).sdf $(SDF_BASE)_$(corner).slews)
.PHONY: gate-switch-sdf gate-switch-sdf-fails
$(SDF_BASE)_%.sdf $(SDF_BASE)_%.slews: $(B)/6_final.odb $(VIEW_BASE)_%.spef flow/write_sdf.tcl
	@mkdir -p $(@D)
	$(call run_stage,6_sdf_$*,env SDF_DATABASE=$(B)/6_final.odb SDF_CORNER=$* SDF_SPEF=$(VIEW_BASE)_$*.spef \
	  SDF_FILE=$(SDF_BASE)_$*.sdf SDF_SLEWS=$(SDF_BASE)_$*.slews $(OPENROAD) flow/write_sdf.tcl)
gate-switch-sdf: $(SDF_FILES)
	python3 tests/gate/switch_sdf.py $(NETLIST) $(SDF_CORNERS)
gate-switch-sdf-fails: $(SDF_FILES)
	GATE_FAILS=$(GATE_WORK)/fails bash tests/gate/switch_sdf_fails.sh $(NETLIST) $(SDF_CORNERS)

# clock insertion and skew
CLOCK_CHECK_DATABASE ?= 6_final.odb
SKEW_SPEF ?= extracted
.PHONY: clock-check test-clock-check
clock-check: $(B)/$(CLOCK_CHECK_DATABASE)
	@mkdir -p $(B)/clock_check
	@failed=0; \
	for mode in func_hi func_lo shift; do \
	  for corner in ss ff; do \
	    log=$(B)/clock_check/$${mode}_$$corner.log; \
	    SKEW_DATABASE=$(CLOCK_CHECK_DATABASE) SKEW_CORNER=$$corner SKEW_MODE=$$mode SKEW_SDC=constraints/$(DESIGN)_$$mode.sdc \
	      SKEW_SPEF=$(if $(SKEW_SPEF),$(VIEW_BASE)_$$corner.spef) $(OPENROAD) flow/clock_skew.tcl > $$log 2>&1 || failed=1; \
	    grep "^clock " $$log || tail -5 $$log; \
	  done; \
	done; \
	exit $$failed

test-clock-check: $(B)/4_1_cts.odb
	bash tests/flow/clock_skew_fails.sh $<

# sign-off: the signoff command and the project's own checks on the final design
# Every part runs even when an earlier one misses, and signoff fails if any did.
SIGNOFF_PARTS := signoff-run clock-check gate-scan gate-xstart gate-switch gate-switch-sdf cell-check
.PHONY: signoff $(SIGNOFF_PARTS)
signoff: $(B)/6_final.gds views
	$(MAKE) -k $(SIGNOFF_PARTS)
# The whole run writes its main figures to runs/signoff.csv, for the record
# check of the next run to compare with; commit the file after a change.
SIGNOFF_RECORD ?= --record
signoff-run:
	$(SIGNOFF) $(SIGNOFF_RECORD) --out build/signoff/$(DESIGN)
cell-check: $(B)/6_final.odb
	$(ORPYTHON) flow/cell_share.py $< --floorplan $(B)/2_1_floorplan.json

# own checks
check: $(B)/3_4_placed.odb
	$(ORPYTHON) flow/check_placed.py $< --stage placed --floorplan $(B)/2_1_floorplan.json
	$(ORPYTHON) flow/cell_share.py $< --floorplan $(B)/2_1_floorplan.json

timing-report: $(B)/3_4_placed.odb
	@mkdir -p $(B)/timing
	@for mode in func_hi func_lo shift; do \
	  REPORT_DATABASE=$< REPORT_SDC=constraints/$(DESIGN)_$$mode.sdc REPORT_MODE=$$mode REPORT_DIR=$(B)/timing \
	    $(OPENROAD) flow/report_timing.tcl > $(B)/timing/$$mode.log 2>&1 || exit 1; \
	  sed -n '/^== /,$$p' $(B)/timing/$$mode.log; \
	done

# scan capture timing of a database, each corner in a session of its own;
# the database is not made here, so that no stage reruns for it
CAPTURE_DATABASE ?= $(B)/6_final.odb
CAPTURE_SDC ?= constraints/$(DESIGN)_capture.sdc
CAPTURE_SPEF_SS ?=
CAPTURE_SPEF_FF ?=
CAPTURE_CORNERS ?= ss ff
CAPTURE_DIR ?= $(B)/capture
.PHONY: capture-timing capture-timing-fails
capture-timing:
	@test -f $(CAPTURE_DATABASE) || { echo "no database $(CAPTURE_DATABASE)"; exit 1; }
	@mkdir -p $(CAPTURE_DIR)
	@failed=0; \
	for corner in $(CAPTURE_CORNERS); do \
	  log=$(CAPTURE_DIR)/$$corner.log; \
	  CAPTURE_DATABASE=$(CAPTURE_DATABASE) CAPTURE_SDC=$(CAPTURE_SDC) CAPTURE_CORNER=$$corner CAPTURE_DIR=$(CAPTURE_DIR) \
	    CAPTURE_SPEF_SS=$(CAPTURE_SPEF_SS) CAPTURE_SPEF_FF=$(CAPTURE_SPEF_FF) \
	    $(OPENROAD) flow/capture_timing.tcl > $$log 2>&1 || failed=1; \
	  bash flow/unmatched_constraints.sh $$log || failed=1; \
	  if grep -q '^== capture' $$log; then sed -n '/^== capture/,$$p' $$log; else tail -5 $$log; fi; \
	done; \
	exit $$failed
capture-timing-fails:
	@test -f $(CAPTURE_DATABASE) || { echo "no database $(CAPTURE_DATABASE)"; exit 1; }
	bash tests/flow/capture_timing_fails.sh $(CAPTURE_DATABASE) $(CAPTURE_DIR)/fails

# picture of a database with its clock cells, trunk and the worst setup path of
# each mode; the database is not made here, so that no stage reruns for it
DATABASE ?= $(B)/6_final.odb
PICTURE ?= $(B)/pictures/$(basename $(notdir $(DATABASE))).png
PICTURE_WIDTH ?= 600
PICTURE_SPEF ?=
.PHONY: layout-picture
layout-picture:
	@test -f $(DATABASE) || { echo "no database $(DATABASE)"; exit 1; }
	@mkdir -p $(dir $(PICTURE))
	$(ORPYTHON) flow/layout_picture.py $(DATABASE) $(PICTURE) --width $(PICTURE_WIDTH) $(if $(PICTURE_SPEF),--spef $(PICTURE_SPEF))

test-flow: $(B)/3_2_stitch.odb
	bash tests/flow/check_placed_fails.sh $<

# The final stage's check of the router's patch shapes, on a routed database
.PHONY: test-patches
test-patches: $(B)/5_2_route.odb
	bash tests/flow/patches_fails.sh $<

# continuous integration
# Every step runs even when an earlier one fails, and ci fails if any did.
CI_STEPS := ci-bench ci-flow ci-early ci-checks bench-resets
.PHONY: $(CI_STEPS)
ci:
	$(MAKE) -k $(CI_STEPS)
ci-bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_ci

# full-size cases of the resets of one domain alone
# Sign-off runs their compact forms, in the resets run, to keep its runs short.
BENCH_RESETS_DIR ?= build/bench_resets
BENCH_RESETS_TESTS := fe_reset_rate fe_reset_symbols core_reset_table core_reset_start
BENCH_SOURCES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
.PHONY: bench-resets
bench-resets:
	@mkdir -p $(BENCH_RESETS_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --top-module hillerod_sdm_tb --Mdir $(BENCH_RESETS_DIR)/obj -o bench \
	  $(sort $(wildcard tb/models/*.v)) $(BENCH_SOURCES) > $(BENCH_RESETS_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_RESETS_DIR)/build.log; exit 1; }
	@failed=0; \
	for test in $(BENCH_RESETS_TESTS); do \
	  log=$(BENCH_RESETS_DIR)/$$test.log; \
	  $(BENCH_RESETS_DIR)/obj/bench +test=$$test > $$log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] || grep -q "BENCH FAIL\|%Error" $$log || ! grep -qx "BENCH PASS" $$log; then \
	    echo "FAIL $$test (exit $$code), see $$log"; grep "^ERROR" $$log | head -3; failed=1; \
	  else \
	    echo "PASS $$test"; \
	  fi; \
	done; \
	exit $$failed

ci-flow:
	$(MAKE) -j3 THREADS=8 place_global
ci-early: ci-flow
	$(MAKE) early
ci-checks: ci-flow
	$(ORPYTHON) flow/check_placed.py $(B)/3_2_stitch.odb --stage stitched --floorplan $(B)/2_1_floorplan.json
	$(ORPYTHON) flow/cell_share.py $(B)/3_2_stitch.odb --floorplan $(B)/2_1_floorplan.json
	$(MAKE) test-flow

early: $(B)/3_2_stitch.odb
	signoff run signoff/$(DESIGN).toml --early $< --out build/signoff_early

clean-flow:
	rm -rf $(B)

# any OpenROAD script with the flow's settings, for inspection
.PHONY: openroad-script
openroad-script:
	$(OPENROAD) $(SCRIPT)
