# Pungwe-NNE implementation flow

LEVEL ?= search_tile
# Each level builds at a fixed thread count, so that a rebuild repeats its recorded results.
THREADS_search_tile := 8
THREADS_pose_transform := 4
THREADS_pungwe_nne := 8
NUM_THREADS ?= $(THREADS_$(LEVEL))
RTL_DIR ?= rtl

BUILD_DIR := build/$(LEVEL)
LOG_DIR := $(BUILD_DIR)/logs
RTL_COMMON := $(RTL_DIR)/common/pungwe_pkg.sv $(filter-out %/pungwe_pkg.sv,$(wildcard $(RTL_DIR)/common/*.sv))
rtl_sources = $(wildcard $(RTL_DIR)/$(1)/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(RTL_DIR)/$(1)/*.sv))

include flow/kit.mk
include flow/$(LEVEL).mk

# timing
CLOCK_PERIOD_PS := 1176
FUNC_SDC := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
DRIVER_SDC := constraints/port_drivers.sdc
BUFFER_CELL := BUFx2_ASAP7_75t_$(FLOP_VT_TAG)
ABC_LOAD_FF := 4.0

# hardened partitions seen from the top
BLOCK_LEFS := $(foreach b,$(BLOCKS),build/$(b)/views/$(b).lef)
BLOCK_LIBS := $(foreach b,$(BLOCKS),build/$(b)/views/$(b)_slow.lib)
BLOCK_FAST_LIBS := $(foreach b,$(BLOCKS),build/$(b)/views/$(b)_fast.lib)

MACRO_LEFS := $(call macro_lefs,$(MACROS))
MACRO_LIBS := $(call macro_libs,$(MACROS))
BLOCK_MACRO_LIBS := $(call macro_libs,$(BLOCK_MACROS))

export DESIGN BUILD_DIR RTL_FILES BLOCKS MACROS NUM_THREADS
export TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS BLOCK_MACRO_LIBS BLOCK_LEFS BLOCK_LIBS BLOCK_FAST_LIBS
export SLOW_LIBS FAST_LIBS TYPICAL_LIBS SYNTH_LIBS FLOP_LIB FLOP_VT_TAG
export DONT_USE_CELLS SYNTH_DONT_USE_CELLS LATCH_MAP CLOCK_GATE_CELL
export TAP_CELL TIE_HIGH_CELL TIE_LOW_CELL BUFFER_CELL ABC_LOAD_FF CLOCK_PERIOD_PS
export FUNC_SDC SHIFT_SDC DRIVER_SDC PLATFORM_DIR
export DIE_WIDTH DIE_HEIGHT MACRO_HALO HUB_WIDTH_UM PORT_STRIP_UM CHANNEL_UM TOP_LAYER PLACE_DENSITY SCAN_CHAINS SCAN_SKIP

OPENROAD = openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
OPENROAD_PYTHON = openroad -python -no_splash -threads $(NUM_THREADS) -exit
run_log = 2>&1 | tee $(LOG_DIR)/$(1).log

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

.PHONY: synth floorplan place views early-views ci-flow check-setup check-floorplan clean-level
.DELETE_ON_ERROR:

# synthesis
synth: $(BUILD_DIR)/1_synth.v

$(LOG_DIR):
	mkdir -p $@

$(BUILD_DIR)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/abc_speed.script flow/clock_gate.sv $(SYNTH_LIBS) | $(LOG_DIR)
	yosys -c flow/synth.tcl $(call run_log,1_synth)

# floorplan, scan swap and power grid
floorplan: $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/2_1_init.odb: $(BUILD_DIR)/1_synth.v flow/$(LEVEL).mk flow/init.tcl flow/load.tcl $(FUNC_SDC) $(BLOCK_LEFS) $(SLOW_LIBS) $(FAST_LIBS) | $(LOG_DIR)
	$(OPENROAD) flow/init.tcl $(call run_log,2_1_init)

$(BUILD_DIR)/2_2_macros.odb: $(BUILD_DIR)/2_1_init.odb flow/floorplan.py | $(LOG_DIR)
	$(OPENROAD_PYTHON) flow/floorplan.py $< $@ $(call run_log,2_2_macros)

$(BUILD_DIR)/2_3_scan.odb: $(BUILD_DIR)/2_2_macros.odb flow/scan.py | $(LOG_DIR)
	$(OPENROAD_PYTHON) flow/scan.py swap $< $@ $(call run_log,2_3_scan)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_3_scan.odb flow/pdn.tcl flow/load.tcl | $(LOG_DIR)
	$(OPENROAD) flow/pdn.tcl $(call run_log,2_4_pdn)

# placement and scan stitching
place: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/3_1_global.odb: $(BUILD_DIR)/2_floorplan.odb flow/global_place.tcl flow/load.tcl $(FUNC_SDC) $(DRIVER_SDC) | $(LOG_DIR)
	$(OPENROAD) flow/global_place.tcl $(call run_log,3_1_global)

$(BUILD_DIR)/3_2_scan.odb: $(BUILD_DIR)/3_1_global.odb flow/scan.py $(SCAN_EXTRA) | $(LOG_DIR)
	$(OPENROAD_PYTHON) flow/scan.py stitch $< $@ $(call run_log,3_2_scan)
	$(if $(SCAN_EXTRA),$(OPENROAD_PYTHON) $(SCAN_EXTRA) $@ $@ $(call run_log,3_2_reset_scan))

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_2_scan.odb flow/place.tcl flow/load.tcl $(FUNC_SDC) $(DRIVER_SDC) | $(LOG_DIR)
	$(OPENROAD) flow/place.tcl $(call run_log,3_3_place)

# partition and hand-off views
# The timing views come from the routed database and its extracted parasitics, one corner a session.
views: $(BUILD_DIR)/views/$(DESIGN).lef

$(BUILD_DIR)/views/$(DESIGN).lef: $(BUILD_DIR)/6_final.gds flow/views.tcl $(TYPICAL_LIBS) $(BLOCK_LEFS)
	@mkdir -p $(BUILD_DIR)/views
	VIEW_SOURCE=final VIEW_DIR=$(BUILD_DIR)/views VIEW_CORNER=fast $(OPENROAD) flow/views.tcl $(call run_log,views_fast)
	VIEW_SOURCE=final VIEW_DIR=$(BUILD_DIR)/views VIEW_CORNER=typical $(OPENROAD) flow/views.tcl $(call run_log,views_typical)
	VIEW_SOURCE=final VIEW_DIR=$(BUILD_DIR)/views VIEW_CORNER=slow $(OPENROAD) flow/views.tcl $(call run_log,views_slow)
	cp $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/views/$(DESIGN).gds
	cp $(BUILD_DIR)/6_final.spef $(BUILD_DIR)/views/$(DESIGN).spef
	cp $(DRIVER_SDC) $(FUNC_SDC) $(SHIFT_SDC) $(BUILD_DIR)/views/

# Write early views of a placed partition, for the top's early sign-off in CI
early-views: $(BUILD_DIR)/early_views/$(DESIGN).lef

$(BUILD_DIR)/early_views/$(DESIGN).lef: $(BUILD_DIR)/3_place.odb flow/views.tcl $(TYPICAL_LIBS)
	@mkdir -p $(BUILD_DIR)/early_views
	VIEW_SOURCE=early VIEW_DIR=$(BUILD_DIR)/early_views VIEW_CORNER=fast $(OPENROAD) flow/views.tcl $(call run_log,early_views_fast)
	VIEW_SOURCE=early VIEW_DIR=$(BUILD_DIR)/early_views VIEW_CORNER=typical $(OPENROAD) flow/views.tcl $(call run_log,early_views_typical)
	VIEW_SOURCE=early VIEW_DIR=$(BUILD_DIR)/early_views VIEW_CORNER=slow $(OPENROAD) flow/views.tcl $(call run_log,early_views_slow)

# Build a partition's views from the top's make
define block_views
build/$(1)/views/$(1).lef build/$(1)/views/$(1)_slow.lib build/$(1)/views/$(1)_fast.lib build/$(1)/views/$(1)_typical.lib:
	$$(MAKE) LEVEL=$(1) views
endef
$(foreach block,$(BLOCKS),$(eval $(call block_views,$(block))))

# Unpack every corner's views once, before runs that share them start side by side
kit: $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)

# checks
check-floorplan: $(BUILD_DIR)/3_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $< $(call run_log,check_floorplan)

check-setup: $(BUILD_DIR)/3_2_scan.odb scripts/check_setup.tcl
	CHECK_DB=$< CHECK_SDC=$(FUNC_SDC) $(OPENROAD) scripts/check_setup.tcl $(call run_log,check_setup_func)
	CHECK_DB=$< CHECK_SDC=$(SHIFT_SDC) $(OPENROAD) scripts/check_setup.tcl $(call run_log,check_setup_shift)

ci-flow:
	$(MAKE) LEVEL=search_tile check-setup check-floorplan

clean-level:
	rm -rf $(BUILD_DIR)

# Run the floorplan check on a given database
check-floorplan-on:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(CHECK_DB)

# clock tree and timing repair
.PHONY: cts route finish
cts: $(BUILD_DIR)/4_cts.odb

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb flow/cts.tcl $(if $(BLOCKS),flow/top_clock.tcl) flow/routing_layers.tcl flow/report.tcl flow/load.tcl $(FUNC_SDC) $(DRIVER_SDC) | $(LOG_DIR)
	$(OPENROAD) flow/cts.tcl $(call run_log,4_cts)

# routing
ROUTE_ADJUSTMENT ?= 0.25
ECO_ROUNDS ?= 1
ECO_HOLD_MARGIN ?= 5
export ROUTE_ADJUSTMENT ECO_ROUNDS ECO_HOLD_MARGIN

route: $(BUILD_DIR)/5_route.odb

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/4_cts.odb flow/global_route.tcl flow/hold.tcl flow/repeaters.tcl flow/routing_layers.tcl flow/report.tcl flow/load.tcl $(FUNC_SDC) $(DRIVER_SDC) | $(LOG_DIR)
	$(OPENROAD) flow/global_route.tcl $(call run_log,5_1_grt) || \
	  { grep -q "GRT-0183" $(LOG_DIR)/5_1_grt.log && \
	    GRT_REPAIR_STATIC=1 $(OPENROAD) flow/global_route.tcl $(call run_log,5_1_grt_static); }

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_1_grt.odb flow/route.tcl flow/report.tcl flow/load.tcl | $(LOG_DIR)
	$(OPENROAD) flow/route.tcl $(call run_log,5_route)

# fill, final database and GDS
PYTHON_EXE ?= python3
GDS_FILES := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
# The platform ships no layout for the fakerams, which stay empty cells in the GDS.
empty :=
GDS_ALLOW_EMPTY := $(subst $(empty) $(empty),|,$(strip $(MACROS) $(BLOCK_MACROS)))
BLOCK_GDS := $(foreach b,$(BLOCKS),build/$(b)/6_final.gds)

finish: $(BUILD_DIR)/6_final.gds

# Repair the last slew, setup and hold misses on the routed parasitics
$(BUILD_DIR)/5_2_eco.odb: $(BUILD_DIR)/5_route.odb flow/eco.tcl flow/clock_wires.tcl flow/hold.tcl flow/repeaters.tcl flow/routing_layers.tcl flow/report.tcl flow/load.tcl $(FUNC_SDC) $(DRIVER_SDC) | $(LOG_DIR)
	$(OPENROAD) flow/eco.tcl $(call run_log,5_2_eco)

# Route again the nets that detailed routing left in violation
$(BUILD_DIR)/5_3_route.odb: $(BUILD_DIR)/5_2_eco.odb flow/route_repair.tcl flow/routing_layers.tcl flow/report.tcl flow/load.tcl | $(LOG_DIR)
	$(OPENROAD) flow/route_repair.tcl $(call run_log,5_3_route_repair)

# Mend the hold misses left on the extracted parasitics, routing only the delay cells' nets
$(BUILD_DIR)/5_4_hold.odb: $(BUILD_DIR)/5_3_route.odb flow/hold_mend.tcl flow/hold.tcl flow/routing_layers.tcl flow/report.tcl flow/load.tcl $(FUNC_SDC) $(DRIVER_SDC) | $(LOG_DIR)
	$(OPENROAD) flow/hold_mend.tcl $(call run_log,5_4_hold)

# Mend the signal pins that the hold mend's routing left over the slew limit (the top, FINISH_FROM)
$(BUILD_DIR)/5_5_slew.odb: $(BUILD_DIR)/5_4_hold.odb flow/slew.tcl flow/slew_mend.tcl eco/revb_swaps.tcl flow/routing_layers.tcl flow/report.tcl flow/load.tcl $(FUNC_SDC) $(DRIVER_SDC) | $(LOG_DIR)
	$(OPENROAD) flow/slew.tcl $(call run_log,5_5_slew)

# Slow the buffers of input paths that miss hold on the registers that sign-off times them from (the tile)
PORT_HOLD_FROM ?= 5_4_hold
# Shift mode is timed on the clock gates' views, as sign-off reads it (flow/kit.mk).
$(BUILD_DIR)/5_6_ports.odb: $(BUILD_DIR)/$(PORT_HOLD_FROM).odb flow/port_hold.tcl flow/report.tcl flow/load.tcl $(FUNC_SDC) $(SHIFT_SDC) $(DRIVER_SDC) \
  $(GATE_SLOW_LIBS) $(GATE_FAST_LIBS) | $(LOG_DIR)
	PORT_HOLD_FROM=$(PORT_HOLD_FROM) SLOW_LIBS="$(GATE_SLOW_LIBS)" FAST_LIBS="$(GATE_FAST_LIBS)" \
	  $(OPENROAD) flow/port_hold.tcl $(call run_log,5_6_ports)

# Fill the rows of the last routed stage
# The tile fills after its port hold stage, and the top after its slew stage (flow/pungwe_nne.mk).
FINISH_FROM ?= $(if $(filter search_tile,$(DESIGN)),5_6_ports,5_4_hold)
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/$(FINISH_FROM).odb flow/finish.tcl flow/report.tcl flow/load.tcl $(FUNC_SDC) $(DRIVER_SDC) | $(LOG_DIR)
	FINISH_FROM=$(FINISH_FROM) $(OPENROAD) flow/finish.tcl $(call run_log,6_final)

# The .lyt names its LEFs relative to the DEF's folder, so it is written beside the DEF.
# A DEF streamed from another folder loses its vias with only a warning.
$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt | $(LOG_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(BUILD_DIR) --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/klayout.lyt $(GDS_FILES) $(BLOCK_GDS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(GDS_FILES) $(BLOCK_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py $(call run_log,6_gds)

# hand-off views of every level
# Under make -j the partitions build side by side, and the top follows on their views.
PARTITIONS := search_tile pose_transform
LEVELS := $(PARTITIONS) pungwe_nne
SIGNOFF_JOBS ?= 6
# Steps that run side by side: two partitions building, then sign-off runs beside checks and the top's build
SIGNOFF_LANES ?= 6
SIGNOFF_LOG := build/make_signoff

.PHONY: handoff handoff-views handoff-collect handoff-kit $(addprefix handoff-,$(LEVELS)) $(addprefix handoff-revb-,$(LEVELS)) \
  signoff signoff-levels signoff-flat-timing signoff-flat-timing-revb signoff-four-state signoff-handoff $(addprefix signoff-run-,$(LEVELS)) \
  $(addprefix signoff-checks-,$(LEVELS)) $(addprefix signoff-run-revb-,$(LEVELS)) $(addprefix signoff-checks-revb-,$(LEVELS))

# Collect both revisions' views with the sign-off runs' parasitics and reports
# The timing and IR reports and the corners' SPEF come from each configuration's sign-off folder,
# so a level whose sign-off has not run fails the collection. HANDOFF_SIGNOFF names other folders
# (CONFIG=DIR).
HANDOFF_LEVELS ?= $(LEVELS)
HANDOFF_REVISIONS ?= A B
HANDOFF_SIGNOFF ?=
handoff: handoff-views
	$(MAKE) handoff-collect

handoff-views: handoff-revb-pungwe_nne

# Revision B of each level starts from its revision A database, and the top's from the partitions'
# revision B views, which are built first so that the top's make finds them standing.
$(addprefix handoff-revb-,$(PARTITIONS)): handoff-revb-%: handoff-%
	$(MAKE) LEVEL=$* revb-views

handoff-revb-pungwe_nne: handoff-pungwe_nne $(addprefix handoff-revb-,$(PARTITIONS))
	$(MAKE) LEVEL=pungwe_nne revb-views

handoff-collect:
	python3 scripts/handoff.py --levels $(HANDOFF_LEVELS) --revisions $(HANDOFF_REVISIONS) --signoff $(HANDOFF_SIGNOFF)

$(addprefix handoff-,$(PARTITIONS)): handoff-%: handoff-kit
	$(MAKE) LEVEL=$* views

# The kit's views are unpacked once, before the levels that share them build side by side.
handoff-kit:
	$(MAKE) kit

handoff-pungwe_nne: $(addprefix handoff-,$(PARTITIONS))
	$(MAKE) LEVEL=pungwe_nne views

# sign-off of every level and the project's own checks
# Every step runs even after one fails, so that one run lists all the misses. A level's sign-off
# run and checks start once its views are built, beside the levels still building. Each step
# writes its outcome to $(SIGNOFF_LOG)/outcomes and its log beside it; a step that leaves no
# outcome (its level's build failed) counts as failed.
SIGNOFF_STEPS = $(foreach level,$(LEVELS),$(level).signoff $(level).check-targets $(level).check-clock-slew $(level).scan-shift) \
  pungwe_nne.flat-timing four-state \
  $(foreach level,$(LEVELS),$(level)_revb.signoff $(level)_revb.check-targets $(level)_revb.check-clock-slew \
  $(level)_revb.scan-shift) pungwe_nne_revb.flat-timing handoff
record_step = if $(2) > $(SIGNOFF_LOG)/$(1).log 2>&1; then echo "$(1) PASS" >> $(SIGNOFF_LOG)/outcomes; \
  else echo "$(1) FAIL" >> $(SIGNOFF_LOG)/outcomes; fi

# A level's sign-off run and each of its checks are targets of their own, so that under make -j they run
# side by side once the level's views stand.
$(addprefix signoff-run-,$(LEVELS)): signoff-run-%: handoff-%
	@$(call record_step,$*.signoff,signoff run signoff/$*.toml -j $(SIGNOFF_JOBS))

$(addprefix signoff-checks-,$(LEVELS)): signoff-checks-%: handoff-%
	@$(call record_step,$*.check-targets,$(MAKE) LEVEL=$* check-targets)
	@$(call record_step,$*.check-clock-slew,$(MAKE) LEVEL=$* check-clock-slew)
	@$(call record_step,$*.scan-shift,$(MAKE) LEVEL=$* scan-shift)

signoff-flat-timing: handoff-pungwe_nne
	@$(call record_step,pungwe_nne.flat-timing,$(MAKE) LEVEL=pungwe_nne flat-timing)

signoff-flat-timing-revb: handoff-revb-pungwe_nne
	@$(call record_step,pungwe_nne_revb.flat-timing,$(MAKE) LEVEL=pungwe_nne flat-timing-revb)

signoff-four-state:
	@$(call record_step,four-state,bash tests/four_state/run.sh)

$(addprefix signoff-run-revb-,$(LEVELS)): signoff-run-revb-%: handoff-revb-%
	@$(call record_step,$*_revb.signoff,signoff run signoff/$*_revb.toml -j $(SIGNOFF_JOBS))

$(addprefix signoff-checks-revb-,$(LEVELS)): signoff-checks-revb-%: handoff-revb-%
	@$(call record_step,$*_revb.check-targets,$(MAKE) LEVEL=$* check-targets-revb)
	@$(call record_step,$*_revb.check-clock-slew,$(MAKE) LEVEL=$* check-clock-slew-revb)
	@$(call record_step,$*_revb.scan-shift,$(MAKE) LEVEL=$* scan-shift-revb)

# The hand-off takes its reports from every sign-off run
signoff-handoff: $(addprefix signoff-run-,$(LEVELS)) $(addprefix signoff-run-revb-,$(LEVELS))
	@$(call record_step,handoff,$(MAKE) handoff-collect)

signoff-levels: $(addprefix signoff-run-,$(LEVELS)) $(addprefix signoff-checks-,$(LEVELS)) signoff-flat-timing signoff-four-state \
  $(addprefix signoff-run-revb-,$(LEVELS)) $(addprefix signoff-checks-revb-,$(LEVELS)) signoff-flat-timing-revb signoff-handoff

signoff:
	@rm -rf $(SIGNOFF_LOG); mkdir -p $(SIGNOFF_LOG); start=$$(date +%s); \
	$(MAKE) -k -j $(SIGNOFF_LANES) signoff-levels || true; \
	status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  outcome=$$(awk -v s=$$step '$$1 == s {print $$2}' $(SIGNOFF_LOG)/outcomes 2>/dev/null || true); \
	  printf '%-32s %s\n' $$step "$${outcome:-FAIL (not run)}"; \
	done | tee $(SIGNOFF_LOG)/summary; \
	grep -qv ' PASS$$' $(SIGNOFF_LOG)/summary && status=1; \
	echo "signoff: took $$(( $$(date +%s) - start )) s, status $$status" | tee -a $(SIGNOFF_LOG)/summary; \
	exit $$status

# the project's own checks
include flow/scan_check.mk
include flow/target_checks.mk
include flow/flat_timing.mk
include eco/revb.mk
