# ASAP7 kit views

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_DIR := build/kit

# threshold voltages
# The first flavour gives the flops, clock gates, taps and ties. Synthesis maps to SYNTH_VT_LIST only,
# because with SLVT it gave SLVT cells 39% of a tile, over the 35% limit. Timing repair may still use SLVT.
VT_LIST ?= LVT RVT SLVT
SYNTH_VT_LIST ?= LVT RVT
FLOP_VT := $(firstword $(VT_LIST))
vt_tag = $(patsubst %VT,%,$(1))
FLOP_VT_TAG := $(call vt_tag,$(FLOP_VT))

# physical views
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# timing views by corner
# The zipped views are unpacked under build/kit, because ABC reads plain text only.
kit_libs = $(foreach vt,$(2),\
  $(KIT_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  $(KIT_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  $(KIT_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  $(KIT_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call kit_libs,SS,$(VT_LIST))
FAST_LIBS := $(call kit_libs,FF,$(VT_LIST))
TYPICAL_LIBS := $(call kit_libs,TT,$(VT_LIST))
SYNTH_LIBS := $(call kit_libs,SS,$(SYNTH_VT_LIST))
FLOP_LIB := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(FLOP_VT)_SS_nldm_220123.lib

$(KIT_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(KIT_DIR)
	zcat $< > $@

# Clock gates' views as sign-off times them
# OpenSTA passes no rising edge through an ICG held open by SE or ENA, because the condition on its
# falling arc disables the default arc, so in shift mode the registers behind the gates have no clock
# arrival. The copies drop that condition, as sign-off does, so that those registers are timed in shift
# mode and count in the mean clock arrival that the port budgets refer to. A view with no such arc fails
# the copy. The sequential views are the only ones with clock gates.
GATE_LIB_DIR := $(KIT_DIR)/clock_gates_timed
GATE_SLOW_LIBS := $(patsubst $(KIT_LIB_DIR)/%,$(GATE_LIB_DIR)/%,$(SLOW_LIBS))
GATE_FAST_LIBS := $(patsubst $(KIT_LIB_DIR)/%,$(GATE_LIB_DIR)/%,$(FAST_LIBS))

$(GATE_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@perl -0pe '$$mended += s/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g; END { print STDERR "$(@F): $$mended clock gate arcs mended\n"; exit($$mended == 0) }' $< > $@

# cells kept out
# DFFHQx4 has no scan twin, and the scan script swaps DFFHQN for SDFH.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL*
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) SDF* ICG*

# special cells
TAP_CELL := TAPCELL_ASAP7_75t_$(FLOP_VT_TAG)
TIE_HIGH_CELL := TIEHIx1_ASAP7_75t_$(FLOP_VT_TAG) H
TIE_LOW_CELL := TIELOx1_ASAP7_75t_$(FLOP_VT_TAG) L
CLOCK_GATE_CELL := ICGx2_ASAP7_75t_$(FLOP_VT_TAG)
LATCH_MAP := $(PLATFORM_DIR)/yoSys/cells_latch_$(FLOP_VT_TAG).v

# macros of the level
macro_lefs = $(foreach m,$(1),$(PLATFORM_DIR)/lef/$(m).lef)
macro_libs = $(foreach m,$(1),$(KIT_LIB_DIR)/$(m).lib)
