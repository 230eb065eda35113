# Hillerod-SDM build and implementation flow

DESIGN   := hillerod_sdm
BUILD    ?= build/$(DESIGN)
THREADS  ?= 4
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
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
CELL_WRAPPERS := sdm_clock_gate sdm_clock_or sdm_clock_mux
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
export CORE_UTILIZATION := 52
export CORE_ASPECT := 5
export CORE_MARGIN_UM := 1.08
export MACRO_CHANNEL_UM := 8
export MACRO_HALO_UM := 2
export PIN_LAYER_H := M4
export PIN_LAYER_V := M5
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
FLOORPLAN_SETTINGS := $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN_UM) $(MACRO_CHANNEL_UM) \
  $(MACRO_HALO_UM) $(PIN_LAYER_H) $(PIN_LAYER_V) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# scan
export SCAN_CHAINS := 16
export SCAN_FLOP_MAP := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_ENABLE_PORT := scan_en
export SCAN_GATE_MASTER := $(SYNTH_ICG)
export SCAN_PORT_BUFFER := BUFx2_ASAP7_75t_L

# placement
export PLACE_DENSITY := 0.62
export FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*
export SETUP_MARGIN_PS := 20
export REPAIR_TNS_PCT := 20
export CLOCK_WIRE_LAYER := M5
PLACE_SETTINGS := $(PLACE_DENSITY) $(FLOW_DONT_USE) $(CLOCK_WIRE_LAYER)
REPAIR_SETTINGS := $(FLOW_DONT_USE) $(SETUP_MARGIN_PS) $(REPAIR_TNS_PCT) $(CLOCK_WIRE_LAYER)

B := $(BUILD)
export STAGE_DIR := $(B)

.PHONY: all synth floorplan pdn place_global repair place ci early check test-flow \
  timing-report clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# content stamps
# A stage reruns when the hash of its inputs and settings changes, because the
# checkout is laid anew in every session while build/ is kept.
$(B)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(HASH_SETTINGS)'; sha256sum $(HASH_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi
FORCE:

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
	$(call run_stage,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)
$(B)/2_2_macros.odb: $(B)/2_1_floorplan.odb
	$(call run_stage,2_2_macros,$(ORPYTHON) flow/place_macros.py $< $@)
$(B)/2_3_pins.odb: $(B)/2_2_macros.odb
	$(call run_stage,2_3_pins,$(ORPYTHON) flow/place_pins.py $< $@)
$(B)/2_4_tapcell.odb: $(B)/2_3_pins.odb
	$(call run_stage,2_4_tapcell,$(OPENROAD) flow/tapcell.tcl)

# power grid
pdn: $(B)/2_5_pdn.odb
$(B)/pdn.hash: HASH_FILES = flow/pdn.tcl
$(B)/2_5_pdn.odb: $(B)/2_4_tapcell.odb $(B)/pdn.hash
	$(call run_stage,2_5_pdn,$(OPENROAD) flow/pdn.tcl)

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
	$(call run_stage,3_1_global_place,$(OPENROAD) flow/global_place.tcl)
$(B)/scan_stitch.hash: HASH_FILES = flow/scan_stitch.py flow/check_constraints.tcl
$(B)/scan_stitch.hash: HASH_SETTINGS = $(SCAN_CHAINS) $(SCAN_PORT_BUFFER)
$(B)/3_2_stitch.odb: $(B)/3_1_global_place.odb $(B)/scan_stitch.hash
	$(call run_stage,3_2_stitch,$(ORPYTHON) flow/scan_stitch.py $< $@ $(B)/scan_chains.txt)
	$(call run_stage,3_2_constraints,env CHECK_DATABASE=3_2_stitch.odb $(OPENROAD) flow/check_constraints.tcl)

# repair at SS and FF, then legal placement
repair: $(B)/3_3_repair.odb
$(B)/repair.hash: HASH_FILES = flow/load.tcl flow/repair.tcl $(FLOW_SDC)
$(B)/repair.hash: HASH_SETTINGS = $(REPAIR_SETTINGS)
$(B)/3_3_repair.odb: $(B)/3_2_stitch.odb $(B)/repair.hash
	$(call run_stage,3_3_repair,$(OPENROAD) flow/repair.tcl)
place: $(B)/3_4_placed.odb
$(B)/detail_place.hash: HASH_FILES = flow/load.tcl flow/detail_place.tcl $(FLOW_SDC)
$(B)/3_4_placed.odb: $(B)/3_3_repair.odb $(B)/detail_place.hash
	$(call run_stage,3_4_detail_place,$(OPENROAD) flow/detail_place.tcl)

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

test-flow: $(B)/3_2_stitch.odb
	bash tests/flow/check_placed_fails.sh $<

# continuous integration
# Every step runs even when an earlier one fails, and ci fails if any did.
CI_STEPS := ci-bench ci-flow ci-early ci-checks
.PHONY: $(CI_STEPS)
ci:
	$(MAKE) -k $(CI_STEPS)
ci-bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_ci
ci-flow:
	$(MAKE) THREADS=8 place_global
ci-early: ci-flow
	$(MAKE) early
ci-checks: ci-flow
	$(ORPYTHON) flow/check_placed.py $(B)/3_2_stitch.odb --stage global --floorplan $(B)/2_1_floorplan.json
	$(ORPYTHON) flow/cell_share.py $(B)/3_2_stitch.odb --floorplan $(B)/2_1_floorplan.json
	$(MAKE) test-flow

early: $(B)/3_2_stitch.odb
	signoff run signoff/$(DESIGN).toml --early $< --out build/signoff_early

clean-flow:
	rm -rf $(B)
