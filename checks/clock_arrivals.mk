# Clock arrivals and the latch crossing of the routed top

# One session a corner. The report judges nothing, but a session that cannot
# load the layout, find a group of registers or read a report fails.
CLOCK_ARRIVALS_STAGE   ?= final
CLOCK_ARRIVALS_CORNERS ?= SS TT FF
CLOCK_ARRIVALS_THREADS ?= 4
CLOCK_ARRIVALS_TOOL    ?= $(PNR_TOOL)
CLOCK_ARRIVALS_DIR     := $(CHECKS_DIR)/clock_arrivals
CLOCK_ARRIVALS_DEF     ?= $(BUILD)/tropicbird_idx/$(CLOCK_ARRIVALS_STAGE).def
# Sign-off keeps its own extraction of each corner, for the base in
# build/signoff/tropicbird_idx/parasitics/CORNER.spef and for the drop under
# tropicbird_idx_drop. CLOCK_ARRIVALS_SPEF may name it with % for the corner.
# The drop's make runs in its patched copy, so it needs an absolute path.
CLOCK_ARRIVALS_SPEF    ?= $(BUILD)/tropicbird_idx/$(CLOCK_ARRIVALS_STAGE).spef

.PHONY: report-clock-arrivals report-clock-arrivals-fault
report-clock-arrivals report-clock-arrivals-fault: $(call stage_target,tropicbird_idx,$(CLOCK_ARRIVALS_STAGE)) \
    $(call stage_parasitics,tropicbird_idx,$(CLOCK_ARRIVALS_STAGE))

# One session: $(1) corner, $(2) log, $(3) settings of a fault case
clock_arrivals_session = CLOCK_ARRIVALS_CORNER=$(1) CLOCK_ARRIVALS_LIBS="$(LIBS_$(1))" \
    CLOCK_ARRIVALS_MACRO_LEFS="$(tropicbird_idx_MACRO_LEFS)" CLOCK_ARRIVALS_MACRO_LIBS="$(tropicbird_idx_MACRO_LIBS_$(1))" \
    CLOCK_ARRIVALS_DEF=$(CLOCK_ARRIVALS_DEF) CLOCK_ARRIVALS_SPEF=$(subst %,$(1),$(CLOCK_ARRIVALS_SPEF)) \
    CLOCK_ARRIVALS_SDC=constraints/tropicbird_idx.sdc CLOCK_ARRIVALS_CONFIG=signoff/tropicbird_idx.toml \
    CLOCK_ARRIVALS_REPORTS=$(CLOCK_ARRIVALS_DIR)/func_$(1) $(3) \
    $(CLOCK_ARRIVALS_TOOL) -exit -no_init -no_splash -threads $(CLOCK_ARRIVALS_THREADS) checks/clock_arrivals.tcl > $(2) 2>&1

clock_arrivals_result = status=0; $(call clock_arrivals_session,$(1),$(CLOCK_ARRIVALS_DIR)/func_$(1).log) || status=$$?; \
    grep -E '^(parasitics|clock arrival|arrival|slack|FAIL) ' $(CLOCK_ARRIVALS_DIR)/func_$(1).log || true; \
    if [ $$status -ne 0 ] || ! grep -q '^clock arrivals func $(1): reported' $(CLOCK_ARRIVALS_DIR)/func_$(1).log; then \
        failed=$$((failed + 1)); \
        grep -q '^FAIL ' $(CLOCK_ARRIVALS_DIR)/func_$(1).log || { echo "FAIL  the session ended with status $$status"; tail -n 5 $(CLOCK_ARRIVALS_DIR)/func_$(1).log; }; \
    fi;

report-clock-arrivals:
	@mkdir -p $(CLOCK_ARRIVALS_DIR)
	@failed=0; \
	$(foreach corner,$(CLOCK_ARRIVALS_CORNERS),$(call clock_arrivals_result,$(corner))) \
	if [ $$failed -ne 0 ]; then echo "clock arrivals: no report at $$failed of $(words $(CLOCK_ARRIVALS_CORNERS)) corners"; exit 1; fi; \
	echo "clock arrivals: reported at corners $(CLOCK_ARRIVALS_CORNERS) into $(CLOCK_ARRIVALS_DIR)"

# The top's parasitics without the second half of its nets, at SS
report-clock-arrivals-fault:
	@mkdir -p $(CLOCK_ARRIVALS_DIR)
	@tclsh tests/cases/spef_first_half.tcl $(subst %,SS,$(CLOCK_ARRIVALS_SPEF)) $(CLOCK_ARRIVALS_DIR)/half.spef
	@$(call expect_failure,$(CLOCK_ARRIVALS_DIR)/fault.log,\
	    $(call clock_arrivals_session,SS,$(CLOCK_ARRIVALS_DIR)/fault.log,CLOCK_ARRIVALS_SPEF=$(CLOCK_ARRIVALS_DIR)/half.spef CLOCK_ARRIVALS_REPORTS=$(CLOCK_ARRIVALS_DIR)/fault),\
	    'FAIL  the report could not run: .* have no parasitics')
