# Final layout target checks

.PHONY: check-targets check-clock-slew check-targets-on check-clock-slew-on check-clock-slew-estimate

# Output folder of the development targets
CHECK_OUT ?= build/target_checks

# Check the clock tree slew of a database in both modes
# Both modes run before the target fails, so that one run lists every pin over the limit.
# A mode passes only on its PASS line, so a session that dies early fails.
# Arguments: database, SPEF, 1 for placement estimates, folder for logs and lists.
define clock_slew
	@mkdir -p $(4)
	@status=0; \
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  mode=$$(basename $$sdc .sdc); mode=$${mode##*_}; \
	  echo "check-clock-slew: $(DESIGN) in mode $$mode"; \
	  CHECK_DB=$(1) CHECK_SDC=$$sdc CHECK_SPEF=$(2) CHECK_ESTIMATE_PARASITICS=$(3) \
	    CHECK_REPORT=$(4)/clock_slew_$$mode.rpt \
	    $(OPENROAD) scripts/check_clock_slew.tcl 2>&1 | tee $(4)/check_clock_slew_$$mode.log || status=1; \
	  grep -qx "PASS clock slew in mode $$mode" $(4)/check_clock_slew_$$mode.log || status=1; \
	done; \
	echo "check-clock-slew: $(DESIGN) $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status
endef

# Check utilization, channels, SLVT share and hold buffers of a database, and the revision's hold
# uncertainty and max transition in each mode's constraints
# Arguments: database, log file, revision, constraints of every mode.
define layout_targets
	@mkdir -p $(dir $(2))
	$(OPENROAD_PYTHON) scripts/check_targets.py $(1) --revision $(3) $(4) 2>&1 | tee $(2)
	grep -qx "Layout targets of $(DESIGN): PASS" $(2)
endef

# final layout
check-targets: $(BUILD_DIR)/6_final.odb scripts/check_targets.py $(FUNC_SDC) $(SHIFT_SDC) | $(LOG_DIR)
	$(call layout_targets,$<,$(LOG_DIR)/check_targets.log,A,$(FUNC_SDC) $(SHIFT_SDC))

check-clock-slew: $(BUILD_DIR)/6_final.odb scripts/check_clock_slew.tcl flow/load.tcl $(FUNC_SDC) $(SHIFT_SDC) | $(LOG_DIR)
	$(call clock_slew,$<,$(BUILD_DIR)/6_final.spef,0,$(LOG_DIR))

# Run the checks on a given database and constraints, for development
CHECK_REVISION ?= A
CHECK_SDC ?= $(FUNC_SDC) $(SHIFT_SDC)
check-targets-on:
	$(if $(CHECK_DB),,$(error CHECK_DB names no database))
	$(call layout_targets,$(CHECK_DB),$(CHECK_OUT)/check_targets_$(notdir $(basename $(CHECK_DB))).log,$(CHECK_REVISION),$(CHECK_SDC))

check-clock-slew-on:
	$(if $(CHECK_DB),,$(error CHECK_DB names no database))
	$(if $(CHECK_SPEF),,$(error CHECK_SPEF names no parasitics))
	$(call clock_slew,$(CHECK_DB),$(CHECK_SPEF),0,$(CHECK_OUT))

# Read a database on placement estimates instead of extraction, which always fails
check-clock-slew-estimate:
	$(if $(CHECK_DB),,$(error CHECK_DB names no database))
	$(call clock_slew,$(CHECK_DB),,1,$(CHECK_OUT))
