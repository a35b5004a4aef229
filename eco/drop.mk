# The final drop, built as an ECO from the patches in eco/drop
#
# make drop-TARGET makes TARGET in a patched copy of the tree, into
# build/drop, with REVISION set to drop. There the floorplan stage reads the
# base's floorplan, which the base's own make brings up to date first, and
# every other stage is the base's script. drop-check-frozen compares both
# levels' outlines, pins and macros with the base's, and drop-signoff runs
# the drop's sign-off configurations and the project's checks.

REVISION ?= base

ifeq ($(REVISION),base)

DROP_BUILD   := $(BUILD)/drop
DROP_SRC     := $(DROP_BUILD)/src
DROP_PATCHES := $(sort $(wildcard eco/drop/*.patch))

.PHONY: drop-src
drop-src:
	@test -n "$(DROP_PATCHES)" || { echo "eco/drop holds no patch"; exit 1; }
	@eco/patched_copy.sh $(DROP_SRC) $(DROP_PATCHES)
	@for design in design.json designs/idx_partition.json; do \
	    mkdir -p $(DROP_BUILD)/$$(dirname $$design); \
	    jq --arg src $(DROP_SRC) -f eco/design_paths.jq $(DROP_SRC)/$$design > $(DROP_BUILD)/$$design.$$$$; \
	    if cmp -s $(DROP_BUILD)/$$design.$$$$ $(DROP_BUILD)/$$design; then rm $(DROP_BUILD)/$$design.$$$$; \
	    else mv $(DROP_BUILD)/$$design.$$$$ $(DROP_BUILD)/$$design; fi; \
	done

# Sign-off of each level with its own configuration, then the project's own
# checks on the drop, as make signoff does for the base
DROP_LEVELS := idx_partition tropicbird_idx

.PHONY: drop-signoff $(foreach level,$(DROP_LEVELS),drop-$(level)-signoff)
$(foreach level,$(DROP_LEVELS),$(eval drop-$(level)-signoff: drop-$(level)-gds ; \
    signoff run signoff/$(level)_drop.toml $(SIGNOFF_ARGS) > $(DROP_BUILD)/$(level)/logs/signoff.log 2>&1))

drop-signoff:
	$(MAKE) -k $(foreach level,$(DROP_LEVELS),drop-$(level)-signoff) $(addprefix drop-,$(OWN_CHECKS)) drop-check-assertions \
	    drop-check-frozen FLOORPLAN_STAGE=final FROZEN_STAGE=final

drop-%: drop-src
	@$(MAKE) --no-print-directory -C $(DROP_SRC) REVISION=drop BUILD=$(abspath $(DROP_BUILD)) \
	    BASE_ROOT=$(CURDIR) BASE_BUILD=$(BUILD) $*

else ifeq ($(REVISION),drop)

BASE := $(if $(filter /%,$(BASE_BUILD)),$(BASE_BUILD),$(BASE_ROOT)/$(BASE_BUILD))
export BASE_BUILD_DIR := $(BASE)

# The drop is placed in the base's outline at the specification's 54%
CHECK_UTILIZATION ?= 54

idx_partition_floorplan_SCRIPT  := flow/drop_floorplan.tcl
tropicbird_idx_floorplan_SCRIPT := flow/drop_floorplan.tcl
idx_partition_floorplan_INPUTS  := $(BASE)/idx_partition/floorplan.def
tropicbird_idx_floorplan_INPUTS := $(BASE)/tropicbird_idx/floorplan.def

# The base's databases, brought up to date by the base's make. It is called
# with the base's own BUILD, so that its stamps read as they always do.
base_stage_target = $(if $(filter final,$(2)),finish,$(2))
define base_rules
$(BASE)/$(1)/$(2).def: FORCE
	@$(MAKE) --no-print-directory -C $(BASE_ROOT) REVISION=base BUILD=$(BASE_BUILD) $(1)-$(call base_stage_target,$(1),$(2))
endef
$(foreach level,idx_partition tropicbird_idx,$(foreach stage,floorplan place final,$(eval $(call base_rules,$(level),$(stage)))))

# The drop's outlines, pin shapes and macro places against the base's
FROZEN_STAGE      ?= place
FROZEN_BASE_STAGE ?= $(FROZEN_STAGE)
FROZEN_MACROS_idx_partition  := fakeram_256x128
FROZEN_MACROS_tropicbird_idx := idx_partition

frozen_check = tclsh checks/frozen_layout.tcl $(BASE)/$(1)/$(FROZEN_BASE_STAGE).def $(2) $(FROZEN_MACROS_$(1))

.PHONY: check-frozen check-frozen-fault
check-frozen: check-frozen-idx_partition check-frozen-tropicbird_idx
check-frozen-fault: check-frozen-fault-idx_partition

check-frozen-%: $(BUILD)/%/$(FROZEN_STAGE).odb $(BASE)/%/$(FROZEN_BASE_STAGE).def
	@$(call frozen_check,$*,$(BUILD)/$*/$(FROZEN_STAGE).def)

# One pin moved by a track in a copy of the drop's DEF, written by tests/cases/frozen_pin_moved.tcl
check-frozen-fault-%: $(BUILD)/%/$(FROZEN_STAGE).odb $(BASE)/%/$(FROZEN_BASE_STAGE).def
	@mkdir -p $(CHECKS_DIR)
	@tclsh tests/cases/frozen_pin_moved.tcl $(BUILD)/$*/$(FROZEN_STAGE).def $(CHECKS_DIR)/frozen_fault_$*.def
	@$(call expect_failure,$(CHECKS_DIR)/frozen_fault_$*.log,\
	    $(call frozen_check,$*,$(CHECKS_DIR)/frozen_fault_$*.def),'FAIL  pins')

else
$(error REVISION is base or drop, not $(REVISION))
endif
