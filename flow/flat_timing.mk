# Flat timing across the levels

FLAT_LEVEL := pungwe_nne
FLAT_DIR ?= build/flat_timing
FLAT_MODES ?= func shift
FLAT_SLACK_MARGIN ?= 0

.PHONY: flat-timing flat-timing-revb

ifeq ($(LEVEL),$(FLAT_LEVEL))

# final netlists and parasitics of every level
FLAT_TOP ?= $(DESIGN)
FLAT_NETLISTS ?= $(foreach level,$(FLAT_TOP) $(BLOCKS),build/$(level)/6_final.v)
FLAT_SPEFS ?= $(foreach level,$(FLAT_TOP) $(BLOCKS),$(level) build/$(level)/6_final.spef)
FLAT_MACRO_LIBS ?= $(call macro_libs,$(MACROS) $(BLOCK_MACROS))

# the top's constraints only
FLAT_SDC_DIR ?= constraints
FLAT_DRIVER_SDC ?= $(DRIVER_SDC)

# The clock gates' views as sign-off times them (flow/kit.mk), so that the registers behind the gates
# are timed in shift mode
FLAT_SLOW_LIBS := $(GATE_SLOW_LIBS)
FLAT_FAST_LIBS := $(GATE_FAST_LIBS)

# One session a mode and corner
# Every run goes ahead after one fails, so that one pass lists every miss. A missing netlist or SPEF
# reaches the script, which fails on it.
flat-timing: $(FLAT_SLOW_LIBS) $(FLAT_FAST_LIBS)
	@status=0; start=$$(date +%s); \
	for mode in $(FLAT_MODES); do \
	  for corner in slow fast; do \
	    reports=$(FLAT_DIR)/$${mode}_$$corner; \
	    mkdir -p $$reports; \
	    echo "flat-timing: $$mode mode at the $$corner corner, reports in $$reports"; \
	    FLAT_TOP=$(FLAT_TOP) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$$reports \
	      FLAT_SLACK_MARGIN=$(FLAT_SLACK_MARGIN) FLAT_NETLISTS='$(FLAT_NETLISTS)' FLAT_SPEFS='$(FLAT_SPEFS)' \
	      FLAT_MACRO_LIBS='$(FLAT_MACRO_LIBS)' FLAT_SDCS="$(FLAT_DRIVER_SDC) $(FLAT_SDC_DIR)/$(FLAT_TOP)_$$mode.sdc" \
	      SLOW_LIBS='$(FLAT_SLOW_LIBS)' FAST_LIBS='$(FLAT_FAST_LIBS)' \
	      sta -no_splash -threads $(NUM_THREADS) -exit scripts/flat_timing.tcl 2>&1 | tee $$reports/flat_timing.log \
	      || status=1; \
	  done; \
	done; \
	echo "flat-timing: took $$(( $$(date +%s) - start )) s"; \
	for mode in $(FLAT_MODES); do \
	  for corner in slow fast; do \
	    tail -n 1 $(FLAT_DIR)/$${mode}_$$corner/flat_timing.log; \
	  done; \
	done; \
	exit $$status

# Revision B: every level's revision B netlist and parasitics, the top's built on the partitions'
# revision B views, under revision B's SDCs (10 ps hold uncertainty, 110 ps transition)
flat-timing-revb:
	$(MAKE) flat-timing FLAT_DIR=build/flat_timing_revb FLAT_SDC_DIR=eco/constraints \
	  FLAT_NETLISTS="$(foreach level,$(FLAT_TOP) $(BLOCKS),build/$(level)_revb/6_final.v)" \
	  FLAT_SPEFS="$(foreach level,$(FLAT_TOP) $(BLOCKS),$(level) build/$(level)_revb/6_final.spef)"

else

# Time the levels from the top's settings
flat-timing:
	$(MAKE) LEVEL=$(FLAT_LEVEL) flat-timing

flat-timing-revb:
	$(MAKE) LEVEL=$(FLAT_LEVEL) flat-timing-revb

endif
