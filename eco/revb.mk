# Revision B

# Revision B is an ECO on revision A's routed database of the same level. The partitions build first,
# and the top follows on their revision B views.
REVB_DIR := build/$(LEVEL)_revb
REVB_FUNC_SDC := eco/constraints/$(DESIGN)_func.sdc
REVB_SHIFT_SDC := eco/constraints/$(DESIGN)_shift.sdc
REVB_LOG_DIR := $(REVB_DIR)/logs

# partitions' revision B views seen from the top
revb_block_libs = $(foreach b,$(BLOCKS),build/$(b)_revb/views/$(b)_$(1).lib)
REVB_BLOCK_LEFS := $(foreach b,$(BLOCKS),build/$(b)_revb/views/$(b).lef)
REVB_BLOCK_GDS := $(foreach b,$(BLOCKS),build/$(b)_revb/6_final.gds)

# Slew repair margin of the ECO (%, eco/revb.tcl): 5 in the tile, 15 elsewhere
# It is set here rather than in the level's settings, which every stage of revision A reads. It is
# assigned, not defaulted, and handed to the ECO on its command line rather than exported: a make of
# one level that starts another (make signoff, whose own level is the tile) would otherwise pass its
# level's margin down, and the first make signoff of this flow built the transform's ECO at the tile's 5%.
REVB_SLEW_MARGIN := $(if $(filter search_tile,$(DESIGN)),5,15)
unexport REVB_SLEW_MARGIN

# Point the flow's scripts at revision B's folder, constraints and partition views
REVB_ENV = BUILD_DIR=$(REVB_DIR) REVB_START=$(BUILD_DIR) FUNC_SDC=$(REVB_FUNC_SDC) SHIFT_SDC=$(REVB_SHIFT_SDC) \
  BLOCK_LIBS="$(call revb_block_libs,slow)" BLOCK_FAST_LIBS="$(call revb_block_libs,fast)"

.PHONY: revb revb-views check-targets-revb check-clock-slew-revb scan-shift-revb

revb: $(REVB_DIR)/6_final.gds

revb-views: $(REVB_DIR)/views/$(DESIGN).lef

$(REVB_LOG_DIR):
	mkdir -p $@

# ECO on revision A's routed database
# The ECO times shift mode on the clock gates' views as sign-off reads them (flow/kit.mk). On the stock
# views the tile's registers behind the gates had no clock arrival in shift mode, the mean that the port
# budgets count from fell about 70 ps early, and the first two tries put 138 delay cells in front of the
# query registers for shift hold misses of up to 31.2 ps at SS that sign-off does not see (revision A's
# sign-off read +21.0 ps of shift hold at SS).
$(REVB_DIR)/5_eco.odb: $(BUILD_DIR)/6_final.odb eco/revb.tcl eco/revb_modes.tcl flow/hold.tcl flow/load.tcl flow/report.tcl \
  flow/repeaters.tcl flow/routing_layers.tcl $(REVB_FUNC_SDC) $(REVB_SHIFT_SDC) $(FUNC_SDC) $(SHIFT_SDC) $(DRIVER_SDC) \
  $(call revb_block_libs,slow) $(call revb_block_libs,fast) $(GATE_SLOW_LIBS) $(GATE_FAST_LIBS) | $(REVB_LOG_DIR)
	$(REVB_ENV) REVB_SLEW_MARGIN=$(REVB_SLEW_MARGIN) SLOW_LIBS="$(GATE_SLOW_LIBS)" FAST_LIBS="$(GATE_FAST_LIBS)" \
	  $(OPENROAD) eco/revb.tcl 2>&1 | tee $(REVB_LOG_DIR)/revb.log

# Slew mend on the ECO's routed database
REVB_STAGE_INPUTS := eco/revb_modes.tcl flow/slew_mend.tcl flow/load.tcl flow/report.tcl flow/routing_layers.tcl \
  $(REVB_FUNC_SDC) $(REVB_SHIFT_SDC) $(FUNC_SDC) $(SHIFT_SDC) $(DRIVER_SDC) \
  $(call revb_block_libs,slow) $(call revb_block_libs,fast) $(GATE_SLOW_LIBS) $(GATE_FAST_LIBS) signoff/$(DESIGN)_revb.toml
ifeq ($(BLOCKS),)
# A partition mends slew on the nets that its ECO changed (eco/revb_mend.tcl).
$(REVB_DIR)/6_final.odb: $(REVB_DIR)/5_eco.odb eco/revb_mend.tcl eco/revb_swaps.tcl $(REVB_STAGE_INPUTS) | $(REVB_LOG_DIR)
	$(REVB_ENV) SLOW_LIBS="$(GATE_SLOW_LIBS)" FAST_LIBS="$(GATE_FAST_LIBS)" $(OPENROAD) eco/revb_mend.tcl 2>&1 | \
	  tee $(REVB_LOG_DIR)/revb_mend.log
else
# At the top, whose ECO routes every signal net again, a second round repairs setup, hold and slew on the
# ECO's extraction and routes only the nets that it changes (eco/revb_repair.tcl); it reads revision A's
# setup figures from the goals of revision B's sign-off configuration.
REVB_TOP_INPUTS := eco/revb_round.tcl flow/hold.tcl flow/repeaters.tcl flow/clock_wires.tcl $(REVB_STAGE_INPUTS)
$(REVB_DIR)/5_repair.odb: $(REVB_DIR)/5_eco.odb eco/revb_repair.tcl $(REVB_TOP_INPUTS) | $(REVB_LOG_DIR)
	$(REVB_ENV) SLOW_LIBS="$(GATE_SLOW_LIBS)" FAST_LIBS="$(GATE_FAST_LIBS)" $(OPENROAD) eco/revb_repair.tcl 2>&1 | \
	  tee $(REVB_LOG_DIR)/revb_repair.log

# Rounds on the second round's routed extraction (eco/revb_slew.tcl), then the partitions' revision B abstracts
# The ECO and its rounds route against the partitions' abstracts that revision A's database holds. The
# tile's revision B abstract draws the lower edge of its obstructions 0.045 um higher, so the partitions'
# instances in the final database take revision B's abstracts (eco/revb_abstracts.tcl), once
# scripts/check_abstracts.py has found each partition's pins unchanged and every obstruction of revision B
# inside one of revision A's, so that the routing keeps clear of revision B's obstructions too.
REVB_A_BLOCK_LEFS := $(foreach b,$(BLOCKS),build/$(b)/views/$(b).lef)
$(REVB_DIR)/6_final.odb: $(REVB_DIR)/5_repair.odb eco/revb_slew.tcl eco/revb_abstracts.tcl scripts/check_abstracts.py \
  $(REVB_TOP_INPUTS) $(REVB_A_BLOCK_LEFS) $(REVB_BLOCK_LEFS) | $(REVB_LOG_DIR)
	$(REVB_ENV) SLOW_LIBS="$(GATE_SLOW_LIBS)" FAST_LIBS="$(GATE_FAST_LIBS)" $(OPENROAD) eco/revb_slew.tcl 2>&1 | \
	  tee $(REVB_LOG_DIR)/revb_slew.log
	python3 scripts/check_abstracts.py $(foreach b,$(BLOCKS),build/$(b)/views/$(b).lef build/$(b)_revb/views/$(b).lef) 2>&1 | \
	  tee $(REVB_LOG_DIR)/check_abstracts.log
	$(REVB_ENV) BLOCK_LEFS="$(REVB_BLOCK_LEFS)" $(OPENROAD) eco/revb_abstracts.tcl 2>&1 | tee $(REVB_LOG_DIR)/revb_abstracts.log
endif

# GDS
$(REVB_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(REVB_BLOCK_LEFS) | $(REVB_LOG_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(REVB_DIR) --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(REVB_BLOCK_LEFS)

$(REVB_DIR)/6_final.gds: $(REVB_DIR)/6_final.odb $(REVB_DIR)/klayout.lyt $(GDS_FILES) $(REVB_BLOCK_GDS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(REVB_DIR)/6_final.def -rd in_files="$(GDS_FILES) $(REVB_BLOCK_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(REVB_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(REVB_LOG_DIR)/revb_gds.log

# Timing views, one corner a session
# views.tcl finds partition views under revision A's folders, so at the top the partitions' revision B
# views are read as macros of the corner instead.
$(REVB_DIR)/views/$(DESIGN).lef: $(REVB_DIR)/6_final.gds flow/views.tcl $(TYPICAL_LIBS) $(REVB_BLOCK_LEFS)
	@mkdir -p $(REVB_DIR)/views
	for corner in fast typical slow; do \
	  $(REVB_ENV) BLOCKS= MACRO_LIBS="$(MACRO_LIBS) $(call revb_block_libs,$$corner)" \
	    VIEW_SOURCE=final VIEW_DIR=$(REVB_DIR)/views VIEW_CORNER=$$corner \
	    $(OPENROAD) flow/views.tcl 2>&1 | tee $(REVB_LOG_DIR)/views_$$corner.log; \
	done
	cp $(REVB_DIR)/6_final.gds $(REVB_DIR)/views/$(DESIGN).gds
	cp $(REVB_DIR)/6_final.spef $(REVB_DIR)/views/$(DESIGN).spef
	cp $(DRIVER_SDC) $(REVB_FUNC_SDC) $(REVB_SHIFT_SDC) $(REVB_DIR)/views/

# Build a partition's revision B views from the top's make
define revb_block_views
build/$(1)_revb/views/$(1).lef build/$(1)_revb/views/$(1)_slow.lib build/$(1)_revb/views/$(1)_fast.lib build/$(1)_revb/views/$(1)_typical.lib:
	$$(MAKE) LEVEL=$(1) revb-views
endef
$(foreach block,$(BLOCKS),$(eval $(call revb_block_views,$(block))))

# checks
check-targets-revb: $(REVB_DIR)/6_final.odb scripts/check_targets.py $(REVB_FUNC_SDC) $(REVB_SHIFT_SDC) | $(REVB_LOG_DIR)
	$(call layout_targets,$<,$(REVB_LOG_DIR)/check_targets.log,B,$(REVB_FUNC_SDC) $(REVB_SHIFT_SDC))

check-clock-slew-revb: $(REVB_DIR)/6_final.odb scripts/check_clock_slew.tcl flow/load.tcl $(REVB_FUNC_SDC) $(REVB_SHIFT_SDC) | $(REVB_LOG_DIR)
	$(MAKE) check-clock-slew-on CHECK_DB=$< CHECK_SPEF=$(REVB_DIR)/6_final.spef CHECK_OUT=$(REVB_LOG_DIR) \
	  FUNC_SDC=$(REVB_FUNC_SDC) SHIFT_SDC=$(REVB_SHIFT_SDC) \
	  BLOCK_LIBS="$(call revb_block_libs,slow)" BLOCK_FAST_LIBS="$(call revb_block_libs,fast)"

# Shift through every chain of revision B's netlists
scan-shift-revb: $(REVB_DIR)/6_final.v
	$(MAKE) scan-shift SCAN_NETLIST=$< SCAN_BLOCK_NETLISTS="$(foreach b,$(BLOCKS),build/$(b)_revb/6_final.v)" \
	  SCAN_SIM_DIR=build/scan_sim/$(DESIGN)_revb
