# Equivalence of each level's placed netlist with its RTL

EQUIV_STAGE   ?= place
EQUIV_BUDGET  ?= 1800
EQUIV_OUTPUTS ?= scan_out
EQUIV_LEVELS  := idx_partition tropicbird_idx

idx_partition_DESIGN  := designs/idx_partition.json
tropicbird_idx_DESIGN := design.json

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))
design_clocks = $(shell jq -r '.clocks[].port' $($(1)_DESIGN))

# Reference: the RTL as word-level cells, the level below as a black box
equiv_reference = $(SYNTH_TOOL) ref --top $(1) --threads $(THREADS) \
    $(addprefix --lib ,$(LIBS_SS)) $(addprefix --blackbox ,$($(1)_BLACKBOXES)) \
    $(addprefix --remove-port ,$(EQUIV_OUTPUTS)) --findings $(2)/ref.findings -o $(2)/ref.v $($(1)_RTL)

# Inputs of one run: $(1) level, $(2) folder. An undriven net or z in the RTL
# is written as x, which the job lets any value match, so either one stops
# the check here.
define equiv_inputs
test -f $(BUILD)/$(1)/$(EQUIV_STAGE).v || { echo "$(1): the $(EQUIV_STAGE) stage wrote no netlist"; exit 1; }; \
rm -rf $(2) && mkdir -p $(2)/in; \
$(call equiv_reference,$(1),$(2)/in) > $(2)/reference.log 2>&1 || { cat $(2)/reference.log; exit 1; }; \
if grep -E '^(undriven|z) ' $(2)/in/ref.findings; then echo "$(1): the RTL leaves nets undriven or floating"; exit 1; fi; \
tclsh tools/drop_outputs.tcl $(BUILD)/$(1)/$(EQUIV_STAGE).v $(2)/in/net.v $(EQUIV_OUTPUTS); \
sed -e 's|@TOP@|$(1)|' -e "s|@LIBERTY@|$(call yaml_list,$(LIBS_SS))|" \
    -e "s|@CLOCKS@|$(call yaml_list,$(call design_clocks,$(1)))|" \
    -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(THREADS)|' tools/equiv_job.yaml > $(2)/job.yaml; \
if [ $(words $(call design_clocks,$(1))) -gt 1 ]; then \
    printf '\n# Several clocks: glitches and crossings are left to the crossing check\ncontrol_rule: off\n' >> $(2)/job.yaml; \
fi
endef

# The tool refuses input paths through a symbolic link (build/ is one in a
# work tree) and inputs in its own folder, so it runs inside the real folder
# with its inputs one below.
equiv_run = cd -P $(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1

define equiv_rules
.PHONY: equiv-$(1) equiv-fault-$(1)

equiv-$(1): $(BUILD)/$(1)/$(EQUIV_STAGE).odb
	@$(call equiv_inputs,$(1),$(BUILD)/$(1)/equiv)
	@status=0; ( $(call equiv_run,$(BUILD)/$(1)/equiv) ) || status=$$$$?; \
	grep -h 'Verdict' $(BUILD)/$(1)/equiv/run.log | sed 's/^.*\] //'; \
	if [ $$$$status -ne 0 ]; then echo "$(1): equivalence not proved (status $$$$status)"; exit 1; fi

# One gate changed in a copy of the netlist, written by tests/cases/equiv_fault.tcl
equiv-fault-$(1): $(BUILD)/$(1)/$(EQUIV_STAGE).odb
	@$(call equiv_inputs,$(1),$(BUILD)/$(1)/equiv_fault)
	@mv $(BUILD)/$(1)/equiv_fault/in/net.v $(BUILD)/$(1)/equiv_fault/good.v
	@tclsh tests/cases/equiv_fault.tcl $(BUILD)/$(1)/equiv_fault/good.v $(BUILD)/$(1)/equiv_fault/in/net.v
	@status=0; ( $(call equiv_run,$(BUILD)/$(1)/equiv_fault) ) || status=$$$$?; \
	grep -h 'Verdict' $(BUILD)/$(1)/equiv_fault/run.log | sed 's/^.*\] //'; \
	if [ $$$$status -ne 1 ] || ! grep -q 'Verdict: NOT-EQUIVALENT' $(BUILD)/$(1)/equiv_fault/run.log; then \
	    echo "$(1): expected a difference (status 1), not status $$$$status"; exit 1; \
	fi; \
	echo "the check failed on the changed netlist, as it must"
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_rules,$(level))))

.PHONY: equiv
equiv: $(foreach level,$(EQUIV_LEVELS),equiv-$(level))
