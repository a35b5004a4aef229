# The project's own checks of the floorplan, scan chains and reset

include tools/sim.mk

CHECKS_DIR        ?= $(BUILD)/checks
CHECK_LEVELS      := idx_partition tropicbird_idx
CHECK_LAYOUT_TOOL ?= openroad

.PHONY: checks checks-faults check-reset-x check-reset-x-short check-floorplan-settings-fault

checks: $(foreach level,$(CHECK_LEVELS),check-floorplan-$(level)) check-reset-x

checks-faults: $(foreach level,$(CHECK_LEVELS),check-floorplan-faults-$(level)) \
               check-floorplan-settings-fault check-reset-x-short

# Runs a check that must fail: $(1) log, $(2) command, $(3) lines the log must hold
expect_failure = status=0; $(2) > $(1) 2>&1 || status=$$?; \
    grep -v -e '^\[INFO' -e '^ *Time:' $(1) || true; \
    if [ $$status -ne 1 ]; then echo "expected the check to fail with status 1, not $$status"; exit 1; fi; \
    for line in $(3); do \
        grep -q "$$line" $(1) || { echo "no failure reported for '$$line'"; exit 1; }; \
    done; \
    echo "the check failed on the faulty input, as it must"

# Floorplan and scan targets
# Until the outline is frozen, utilization may lie 4 points either side of
# the 50% target. The final drop sets CHECK_UTILIZATION to 54.
FLOORPLAN_STAGE             ?= place
CHECK_UTILIZATION           ?= 50
CHECK_UTILIZATION_TOLERANCE ?= 4

# $(1) level, $(2) DEF, $(3) flow settings
floorplan_check = CHECK_DEF=$(2) CHECK_SETTINGS=$(3) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
    MACRO_LEFS="$($(1)_MACRO_LEFS)" CHECK_UTILIZATION=$(CHECK_UTILIZATION) \
    CHECK_UTILIZATION_TOLERANCE=$(CHECK_UTILIZATION_TOLERANCE) \
    $(CHECK_LAYOUT_TOOL) -exit -no_init -no_splash checks/floorplan.tcl

define floorplan_rules
.PHONY: check-floorplan-$(1) check-floorplan-faults-$(1)

check-floorplan-$(1): $(BUILD)/$(1)/$(FLOORPLAN_STAGE).odb
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$$(call floorplan_check,$(1),$(BUILD)/$(1)/$(FLOORPLAN_STAGE).def,flow/$(1).tcl) > $(CHECKS_DIR)/floorplan_$(1).log 2>&1 || status=$$$$?; \
	grep -v '^\[INFO' $(CHECKS_DIR)/floorplan_$(1).log || true; \
	exit $$$$status

# One fault for each group of targets, written by tests/cases/floorplan_faults.tcl
check-floorplan-faults-$(1): $(BUILD)/$(1)/$(FLOORPLAN_STAGE).odb
	@mkdir -p $(CHECKS_DIR)
	@GOOD_DEF=$(BUILD)/$(1)/$(FLOORPLAN_STAGE).def BAD_DEF=$(CHECKS_DIR)/$(1)_faults.def \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	$(CHECK_LAYOUT_TOOL) -exit -no_init -no_splash tests/cases/floorplan_faults.tcl > $(CHECKS_DIR)/$(1)_faults.log 2>&1
	@$$(call expect_failure,$(CHECKS_DIR)/floorplan_faults_$(1).log,\
	    $$(call floorplan_check,$(1),$(CHECKS_DIR)/$(1)_faults.def,flow/$(1).tcl),$$(FLOORPLAN_FAULTS_$(1)))
endef

FLOORPLAN_FAULTS_idx_partition := 'FAIL  SRAM pair 1' 'FAIL  SRAM halos' 'FAIL  pin sides' 'FAIL  pin layers' \
    'FAIL  clock pin' 'FAIL  signal routing' 'FAIL  scan chain 2' 'FAIL  flops on chains'
FLOORPLAN_FAULTS_tropicbird_idx := 'FAIL  bottom row channels' 'FAIL  top row ' 'FAIL  partition columns' \
    'FAIL  pin sides' 'FAIL  signal routing' 'FAIL  scan chain 36'

$(foreach level,$(CHECK_LEVELS),$(eval $(call floorplan_rules,$(level))))

check-floorplan-settings-fault: $(BUILD)/idx_partition/$(FLOORPLAN_STAGE).odb
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,$(CHECKS_DIR)/floorplan_settings_fault.log,\
	    $(call floorplan_check,idx_partition,$(BUILD)/idx_partition/$(FLOORPLAN_STAGE).def,tests/cases/floorplan_settings_m7.tcl),\
	    'FAIL  setting signal_layers')

# Four-state reset simulation
RESET_X_SOURCES := $(filter-out rtl/fakeram_256x128_model.sv,$(wildcard rtl/*.sv)) \
                   rtl/fakeram_256x128_model.sv tb/cell_models.sv
RESET_X_BENCHES := partition_reset_x_tb top_reset_x_tb

check-reset-x:
	@mkdir -p $(CHECKS_DIR)
	@for bench in $(RESET_X_BENCHES); do \
	    status=0; \
	    $(call simulate,$$bench,$(RESET_X_SOURCES) checks/$$bench.sv,$(CHECKS_DIR)/$$bench.log) || status=$$?; \
	    grep -v '^ *Time:' $(CHECKS_DIR)/$$bench.log || true; \
	    if [ $$status -ne 0 ]; then echo "$$bench: the simulator ended with status $$status"; exit 1; fi; \
	    grep -q 'control outputs known in all' $(CHECKS_DIR)/$$bench.log || { echo "$$bench: no result line"; exit 1; }; \
	done

check-reset-x-short:
	@mkdir -p $(CHECKS_DIR)
	@for bench in $(RESET_X_BENCHES); do \
	    echo "$$bench:"; \
	    $(call expect_failure,$(CHECKS_DIR)/$${bench}_short.log,\
	        $(call simulate,$$bench,$(RESET_X_SOURCES) checks/$$bench.sv $(shell grep -v '^#' tests/cases/reset_short.args),$(CHECKS_DIR)/$${bench}_short.log),\
	        'is unknown'); \
	done
