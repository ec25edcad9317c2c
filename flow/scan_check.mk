# Scan shift simulation

.PHONY: scan-shift scan-shift-break

# final netlists of the level and its blocks
SCAN_NETLIST ?= $(BUILD_DIR)/6_final.v
SCAN_BLOCK_NETLISTS ?= $(foreach block,$(BLOCKS),build/$(block)/6_final.v)
SCAN_SIM_DIR ?= build/scan_sim/$(DESIGN)
SCAN_JOBS ?= 2

# The self-test ties one scan enable low (enable) or crosses two chains (cross).
SCAN_BREAK ?= enable

# clocks of the chains and the views that model the cells
SCAN_CLOCKS := $(foreach entry,$(SCAN_CHAINS),$(firstword $(subst :, ,$(entry))))
SCAN_MACRO_LIBS := $(call macro_libs,$(MACROS) $(BLOCK_MACROS))
SCAN_INPUTS := $(SCAN_NETLIST) $(SCAN_BLOCK_NETLISTS) scripts/scan_shift.py $(SLOW_LIBS) $(SCAN_MACRO_LIBS)

scan_shift = python3 scripts/scan_shift.py --top $(DESIGN) --netlist $(SCAN_NETLIST) \
  $(foreach netlist,$(SCAN_BLOCK_NETLISTS),--block $(netlist)) \
  --liberty $(SLOW_LIBS) --macro-liberty $(SCAN_MACRO_LIBS) \
  --clock $(SCAN_CLOCKS) --skip $(foreach pattern,$(SCAN_SKIP),'$(pattern)') --jobs $(SCAN_JOBS)

# Shift through every chain, through the blocks' chains at the top
scan-shift: $(SCAN_INPUTS)
	@mkdir -p $(SCAN_SIM_DIR)
	$(scan_shift) --work $(SCAN_SIM_DIR) 2>&1 | tee $(SCAN_SIM_DIR)/scan_shift.log

# Break a copy of the netlist and pass only when the simulation catches it
scan-shift-break: $(SCAN_INPUTS)
	@mkdir -p $(SCAN_SIM_DIR)_break_$(SCAN_BREAK)
	$(scan_shift) --work $(SCAN_SIM_DIR)_break_$(SCAN_BREAK) --break $(SCAN_BREAK) \
	  2>&1 | tee $(SCAN_SIM_DIR)_break_$(SCAN_BREAK)/scan_shift.log
