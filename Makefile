# Tropicbird-IDX: synthesis and layout of the partition and the top
#
#   make                       every level through placement
#   make idx_partition-place   one level up to one stage
#   make idx_partition-gds     one level to its GDS and picture
#   make views                 the partition's LEF and Liberty for the top
#   make handoff               hand-off views of the base and the final drop
#   make idx_partition-early   sign-off's early checks on the placed DEF
#   make idx_partition-signoff sign-off of the finished level
#   make drop-TARGET           a target of the final drop, made from the
#                              patches in eco/drop into build/drop
#
# Each stage saves a database under build/LEVEL. A stage runs again only when
# the content of its inputs changes (scripts, settings, RTL, the stage before
# it, tool versions), which stamps under build/LEVEL/stamps record.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 8
BUILD   ?= build

include tools/tools.mk

# Kit views, used in place
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEF     := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB     := $(LIB_DIR)/fakeram_256x128.lib
KIT_GDS      := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE   ?= python3

# LVT first: it sets the units and gives the flops and clock buffers
cell_libs = $(foreach vt,LVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
LIBS_SS := $(call cell_libs,SS) $(SRAM_LIB)
LIBS_TT := $(call cell_libs,TT) $(SRAM_LIB)
LIBS_FF := $(call cell_libs,FF) $(SRAM_LIB)

export PLATFORM_DIR TECH_LEF CELL_LEFS LIBS_SS LIBS_TT LIBS_FF THREADS

# RTL file lists come from the design descriptions
json_files = $(if $(wildcard $(1)),$(shell jq -r '.files[]' $(1)))
idx_partition_RTL  ?= $(call json_files,designs/idx_partition.json)
tropicbird_idx_RTL ?= $(call json_files,design.json)

# Macros of each level: the SRAM in the partition, the partition in the top
PART_VIEWS := $(BUILD)/idx_partition/views
idx_partition_MACRO_LEFS  := $(SRAM_LEF)
tropicbird_idx_MACRO_LEFS := $(PART_VIEWS)/idx_partition.lef
$(foreach corner,SS TT FF,$(eval tropicbird_idx_MACRO_LIBS_$(corner) := $(PART_VIEWS)/idx_partition_$(shell echo $(corner) | tr A-Z a-z).lib))
idx_partition_MACRO_FILES  :=
tropicbird_idx_MACRO_FILES := $(tropicbird_idx_MACRO_LEFS) $(foreach corner,SS TT FF,$(tropicbird_idx_MACRO_LIBS_$(corner)))
idx_partition_BLACKBOXES  :=
tropicbird_idx_BLACKBOXES := idx_partition

# Macro layouts merged into each level's GDS; the SRAM has none and stays an
# empty cell
idx_partition_MACRO_GDS   :=
tropicbird_idx_MACRO_GDS  := $(BUILD)/idx_partition/final.gds
idx_partition_ABSTRACT    := fakeram_256x128
tropicbird_idx_ABSTRACT   := fakeram_256x128

LEVELS := idx_partition tropicbird_idx
STAGES := synth floorplan pdn scan_swap place cts route eco finish gds

.PHONY: all views clean FORCE
all: $(foreach level,$(LEVELS),$(level)-place)

FORCE:

include eco/drop.mk
include eco/drop_bench.mk
include checks/drop_assertions.mk
include checks/intake_assertions.mk
include checks/reg_port_reset.mk

# Stamp of a stage's inputs: $(1) level, $(2) stage, $(3) files, $(4) settings.
# The file is replaced only when the hash changes, so its date moves only then.
define stamp_rule
$(BUILD)/$(1)/stamps/$(2): $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(3); echo '$(4)'; echo '$$(TOOL_VERSIONS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef

stage_env = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) MACRO_LEFS="$($(1)_MACRO_LEFS)" \
    MACRO_LIBS_SS="$($(1)_MACRO_LIBS_SS)" MACRO_LIBS_TT="$($(1)_MACRO_LIBS_TT)" MACRO_LIBS_FF="$($(1)_MACRO_LIBS_FF)"
FLOW_COMMON = flow/load.tcl flow/scan_chains.tcl flow/hold_cells.tcl $(PNR_HOOKS)

# Synthesis
define synth_rules
$(call stamp_rule,$(1),synth,$($(1)_RTL) constraints/$(1).sdc $(TOOL_FILES) $($(1)_MACRO_LIBS_SS),$(LIBS_SS) $($(1)_BLACKBOXES) $(SYNTH_EFFORT) $(THREADS))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth
	@mkdir -p $(BUILD)/$(1)/logs
	SYNTH_TOP=$(1) SYNTH_RTL="$($(1)_RTL)" SYNTH_SDC=constraints/$(1).sdc \
	SYNTH_LIBS="$(LIBS_SS) $($(1)_MACRO_LIBS_SS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" SYNTH_NETLIST=$$@ SYNTH_REPORTS=$(BUILD)/$(1)/reports \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SIGNOFF_MODE=func \
	$$(call synthesize,$(BUILD)/$(1)/logs/synth.log)
	@grep -h . $(BUILD)/$(1)/reports/synth_results.txt | head -20

$(1)-synth: $(BUILD)/$(1)/synth.v
endef

# The top's placement plans the key bus's stations
tropicbird_idx_place_INPUTS := flow/bus_stations.tcl

# The top's hold ECO reads the port reference that the rule below finds
tropicbird_idx_eco_INPUTS := $(BUILD)/tropicbird_idx/route_reference.tcl
tropicbird_idx_eco_ENV    := PORT_REFERENCE=$(BUILD)/tropicbird_idx/route_reference.tcl

# Layout stages: $(1) level, $(2) stage, $(3) stage before, $(4) database
# of the stage when it is not named after it
stage_db = $(BUILD)/$(1)/$(if $(2),$(2),$(3)).odb
stage_script = $(or $($(1)_$(2)_SCRIPT),flow/$(2).tcl)
define layout_rules
$(call stamp_rule,$(1),$(2),$(call stage_script,$(1),$(2)) flow/$(1).tcl $(FLOW_COMMON) constraints/$(1).sdc $($(1)_MACRO_FILES) $($(1)_$(2)_INPUTS) $(BUILD)/$(1)/stamps/$(3),$(THREADS))

$(call stage_db,$(1),$(4),$(2)): $(BUILD)/$(1)/stamps/$(2) | $(BUILD)/$(1)/$(if $(filter synth,$(3)),synth.v,$(3).odb)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$(call stage_env,$(1)) $($(1)_$(2)_ENV) $$(call place_and_route,$(call stage_script,$(1),$(2)),$(BUILD)/$(1)/logs/$(2).log)

$(1)-$(2): $(call stage_db,$(1),$(4),$(2))
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level),floorplan,synth)))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level),pdn,floorplan)))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level),scan_swap,pdn)))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level),place,scan_swap)))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level),cts,place)))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level),route,cts)))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level),eco,route)))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level),finish,eco,final)))

# Parasitics of a routed stage, extracted from its DEF by the open tools as
# sign-off extracts them. The ECO repairs hold on the route's, and the final
# reports and views read the ECO's.
EXTRACTOR ?= openroad
define extract_rules
$(BUILD)/$(1)/$(2).spef: $(BUILD)/$(1)/$(2).odb flow/extract.tcl
	$(call stage_env,$(1)) EXTRACT_STAGE=$(2) $(EXTRACTOR) -exit -no_init -no_splash -threads $(THREADS) \
	    flow/extract.tcl > $(BUILD)/$(1)/logs/$(2)_extract.log 2>&1
endef
$(foreach level,$(LEVELS),$(foreach stage,route eco,$(eval $(call extract_rules,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/eco.odb: $(BUILD)/$(level)/route.spef))

# The top's hold ECO counts its port delays from the reference register that
# sign-off's timer picks on the routed layout, which the open timer finds.
$(BUILD)/tropicbird_idx/route_reference.tcl: $(BUILD)/tropicbird_idx/route.spef flow/port_reference.tcl constraints/tropicbird_idx.sdc
	$(call stage_env,tropicbird_idx) REFERENCE_STAGE=route openroad -exit -no_init -no_splash -threads $(THREADS) \
	    flow/port_reference.tcl > $(BUILD)/tropicbird_idx/logs/route_reference.log 2>&1
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/final.odb: $(BUILD)/$(level)/eco.spef))

# GDS: the routed DEF with the kit's cells and the macros' layouts
define gds_rules
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds.py $($(1)_MACRO_GDS)
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/$(1)/final.def --top $(1) --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS) --gds $(KIT_GDS) $($(1)_MACRO_GDS) \
	    --abstract $($(1)_ABSTRACT) --out $$@ > $(BUILD)/$(1)/logs/gds.log 2>&1

$(1)-gds: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# Abstract views of a hardened level, one corner a session. The partition's
# serve as the top's macro views and may come from an earlier stage; the
# top's are for the hand-off only and come from its finished layout.
VIEW_STAGE ?= final
idx_partition_VIEW_STAGE  := $(VIEW_STAGE)
tropicbird_idx_VIEW_STAGE := final
view_stamp = $(if $(filter final,$(1)),finish,$(1))
define view_rules
$(call stamp_rule,$(1),views,flow/views.tcl flow/$(1).tcl $(FLOW_COMMON) constraints/$(1).sdc $($(1)_MACRO_FILES) $(BUILD)/$(1)/stamps/$(call view_stamp,$($(1)_VIEW_STAGE)),$($(1)_VIEW_STAGE))

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/stamps/views | $(BUILD)/$(1)/$($(1)_VIEW_STAGE).odb
	@mkdir -p $$(@D)
	CORNER=$$(shell echo $$* | tr a-z A-Z) VIEW_STAGE=$($(1)_VIEW_STAGE) $(call stage_env,$(1)) \
	$$(call place_and_route,flow/views.tcl,$(BUILD)/$(1)/logs/views_$$*.log)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1)_ss.lib

$(1)-views: $(BUILD)/$(1)/views/$(1).lef $(foreach corner,ss tt ff,$(BUILD)/$(1)/views/$(1)_$(corner).lib)
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

views: idx_partition-views

# Pictures, drawn by OpenROAD from the DEF
VIEWER ?= openroad
$(BUILD)/%.png: $(BUILD)/%.odb flow/image.tcl
	$(call stage_env,$(*D)) IMAGE_STAGE=$(*F) QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -exit -no_init -no_splash flow/image.tcl > $(BUILD)/$(*D)/logs/$(*F)_image.log 2>&1

$(foreach level,$(LEVELS),$(eval $(level)-place: $(BUILD)/$(level)/place.png))

.PHONY: $(foreach level,$(LEVELS),$(foreach stage,$(STAGES) early signoff,$(level)-$(stage)))

# Sign-off's checks of constraints and taps on the placed layout
$(foreach level,$(LEVELS),$(eval $(level)-early: $(level)-place ; signoff run signoff/$(level).toml -j $(THREADS) --early $(BUILD)/$(level)/place.def))

# Sign-off of a finished level; the top's needs the partition's to have passed.
# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv.
SIGNOFF_ARGS ?=
$(foreach level,$(LEVELS),$(eval $(level)-signoff: $(level)-gds ; signoff run signoff/$(level).toml $(SIGNOFF_ARGS) > $(BUILD)/$(level)/logs/signoff.log 2>&1))

# Every level to GDS, sign-off at each, then the project's own checks, for
# the base (signoff-base) and then the final drop (eco/drop.mk). Make goes on past a failed step
# (-k), so every verdict is written; the exit status is still a failure if
# any step failed.
OWN_CHECKS = $(foreach level,$(LEVELS),check-floorplan-$(level) check-scan-shift-$(level) check-vt-share-$(level)) \
    check-flat-timing check-port-skew check-reset-x check-bench-4state check-intake-assertions \
    check-block-order check-block-order-gates check-reg-port-reset

.PHONY: signoff signoff-base handoff
signoff:
	$(MAKE) -k signoff-base drop-signoff

signoff-base:
	$(MAKE) -k $(foreach level,$(LEVELS),$(level)-signoff) $(OWN_CHECKS) FLOORPLAN_STAGE=final

# Hand-off views of a revision, both levels in one folder: GDS, routed
# netlist, SDC of each mode, SPEF of each corner, LEF and Liberty of each
# corner, and a manifest. make handoff builds the base's and then the final
# drop's, into build/handoff/base and build/handoff/drop.
HANDOFF_DIR   ?= $(if $(filter drop,$(REVISION)),$(BASE),$(BUILD))/handoff/$(REVISION)
HANDOFF_MODES := func shift
SOURCE_ROOT   := $(if $(filter drop,$(REVISION)),$(BASE_ROOT),$(CURDIR))
SOURCE_PATCHES = $(if $(filter drop,$(REVISION)),$(sort $(wildcard eco/drop/*.patch)))

# Each mode's constraints as the timer reads them, behind the routed tree
define mode_sdc_rules
$(call stamp_rule,$(1),sdc,flow/mode_sdc.tcl flow/$(1).tcl $(FLOW_COMMON) constraints/$(1).sdc $($(1)_MACRO_FILES) $(BUILD)/$(1)/stamps/finish,)

$(BUILD)/$(1)/views/$(1)_%.sdc: $(BUILD)/$(1)/stamps/sdc | $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	SIGNOFF_MODE=$$* $(call stage_env,$(1)) \
	$$(call place_and_route,flow/mode_sdc.tcl,$(BUILD)/$(1)/logs/sdc_$$*.log)
endef
$(foreach level,$(LEVELS),$(eval $(call mode_sdc_rules,$(level))))

.PHONY: handoff-revision $(foreach level,$(LEVELS),$(level)-views)
handoff-revision: $(foreach level,$(LEVELS),$(level)-gds $(level)-views $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(level)/views/$(level)_$(mode).sdc))
	@test "$(VIEW_STAGE)" = final || { echo "the hand-off needs the partition's views of its finished layout (VIEW_STAGE=final)"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	for level in $(LEVELS); do \
	    cp $(BUILD)/$$level/final.gds $(HANDOFF_DIR)/$$level.gds; \
	    cp $(BUILD)/$$level/final.v $(HANDOFF_DIR)/$$level.v; \
	    cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$${level}_*.lib $(HANDOFF_DIR)/; \
	    for mode in $(HANDOFF_MODES); do cp $(BUILD)/$$level/views/$${level}_$$mode.sdc $(HANDOFF_DIR)/; done; \
	    cp $(BUILD)/$$level/final.spef $(HANDOFF_DIR)/$${level}_ss.spef; \
	    for corner in tt ff; do ln -f $(HANDOFF_DIR)/$${level}_ss.spef $(HANDOFF_DIR)/$${level}_$$corner.spef; done; \
	done
	flow/handoff_manifest.sh $(HANDOFF_DIR) $(REVISION) $(SOURCE_ROOT) $(SOURCE_PATCHES)
	@cat $(HANDOFF_DIR)/manifest.txt

handoff:
	$(MAKE) handoff-revision
	$(MAKE) drop-handoff-revision

# Equivalence, the project's own checks and CI
include tools/equiv.mk
include checks/checks.mk
include checks/clock_arrivals.mk
include checks/block_order.mk
include checks/workload_seeds.mk
include checks/ci.mk

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))
