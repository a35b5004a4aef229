# The project's own checks of the floorplan, scan chains and reset

include tools/sim.mk

CHECKS_DIR        ?= $(BUILD)/checks
CHECK_LEVELS      := idx_partition tropicbird_idx
CHECK_LAYOUT_TOOL ?= openroad

# Stage results that a check reads: $(1) level, $(2) stage or final.
# Every check that reads a layout result depends on the target of its stage,
# so that make first reruns whichever stages' stamps have changed and a check
# never reads a layout mixed from two builds. A stage writes its netlist and
# DEF with its database. Parasitics of the route and ECO stages are extracted
# apart, and those of the finished level are copied by the finish stage.
stage_target = $(BUILD)/$(1)/$(if $(filter synth,$(2)),synth.v,$(2).odb)
stage_parasitics = $(if $(filter route eco,$(2)),$(BUILD)/$(1)/$(2).spef,$(call stage_target,$(1),$(2)))

.PHONY: checks checks-faults check-reset-x check-reset-x-short check-reset-x-fault check-reset-gate-fault \
        check-floorplan-settings-fault

checks: $(foreach level,$(CHECK_LEVELS),check-floorplan-$(level)) check-reset-x

checks-faults: $(foreach level,$(CHECK_LEVELS),check-floorplan-faults-$(level)) \
               check-floorplan-settings-fault check-reset-x-short check-reset-x-fault check-reset-gate-fault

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

# Reset simulation
# Each bench runs from an unknown start and from two-state starts of the
# design, all ones and random. An unknown start misses a flop without reset
# where an if or case statement resolves the unknown, which a two-state start
# shows.
RESET_X_SOURCES := $(filter-out rtl/fakeram_256x128_model.sv,$(wildcard rtl/*.sv)) \
                   rtl/fakeram_256x128_model.sv tb/cell_models.sv
RESET_X_BENCHES := partition_reset_x_tb top_reset_x_tb
RESET_X_STARTS  ?= x 1 random:1 random:2 random:3
RESET_X_DUT_partition_reset_x_tb := idx_partition
RESET_X_DUT_top_reset_x_tb       := tropicbird_idx

# Assertion behind the false path from the clk reset synchronizer to the
# reset-gated outputs, bound into every top-level run
RESET_GATE_CHECKER := checks/reset_gate_checker.sv

# RTL sources with the planted copies in $(1) in place of their originals
fault_sources = $$(for file in $(RESET_X_SOURCES); do \
        if [ -f $(1)/$$(basename $$file) ]; then echo $(1)/$$(basename $$file); else echo $$file; fi; \
    done)

check-reset-x:
	@mkdir -p $(CHECKS_DIR)
	@for bench in $(RESET_X_BENCHES); do \
	    case $$bench in top_*) module=$(RESET_X_DUT_top_reset_x_tb);; *) module=$(RESET_X_DUT_partition_reset_x_tb);; esac; \
	    for start in $(RESET_X_STARTS); do \
	        log=$(CHECKS_DIR)/$${bench}_$$(echo $$start | tr -c 'a-z0-9\n' '_').log; \
	        status=0; \
	        $(call simulate,$$bench,$(call sim_start,$$start,$$module) $(RESET_X_SOURCES) $(RESET_GATE_CHECKER) checks/$$bench.sv,$$log) || status=$$?; \
	        echo "$$bench, start $$start:"; \
	        grep -v -e '^ *Time:' -e '^\[INFO' $$log || true; \
	        if [ $$status -ne 0 ]; then echo "$$bench: the simulator ended with status $$status"; exit 1; fi; \
	        grep -q 'control outputs known in all' $$log || { echo "$$bench: no result line"; exit 1; }; \
	    done; \
	done

check-reset-x-short:
	@mkdir -p $(CHECKS_DIR)
	@for bench in $(RESET_X_BENCHES); do \
	    echo "$$bench:"; \
	    $(call expect_failure,$(CHECKS_DIR)/$${bench}_short.log,\
	        $(call simulate,$$bench,$(RESET_X_SOURCES) checks/$$bench.sv $(shell grep -v '^#' tests/cases/reset_short.args),$(CHECKS_DIR)/$${bench}_short.log),\
	        'is unknown'); \
	done

# The acknowledge flop of the register port without its reset, from an
# all-ones start
check-reset-x-fault:
	@mkdir -p $(CHECKS_DIR)/fault_ack
	@tclsh tests/cases/reset_faults.tcl ack $(CHECKS_DIR)/fault_ack
	@$(call expect_failure,$(CHECKS_DIR)/top_reset_x_fault_ack.log,\
	    $(call simulate,top_reset_x_tb,$(call sim_start,1,tropicbird_idx) $(call fault_sources,$(CHECKS_DIR)/fault_ack) checks/top_reset_x_tb.sv,$(CHECKS_DIR)/top_reset_x_fault_ack.log),\
	    'reg_ack high with no request open')

# The key stream's ready flop set by the reset, in the testbench's reset_query run
RESET_GATE_FAULT_RUN := +test=reset_query

check-reset-gate-fault:
	@mkdir -p $(CHECKS_DIR)/fault_gate
	@tclsh tests/cases/reset_faults.tcl gate $(CHECKS_DIR)/fault_gate
	@$(call expect_failure,$(CHECKS_DIR)/reset_gate_fault.log,\
	    $(call simulate,tropicbird_idx_tb,$(call fault_sources,$(CHECKS_DIR)/fault_gate) $(RESET_GATE_CHECKER) $(BENCH_FILES) $(RESET_GATE_FAULT_RUN) +period_ns=$(BENCH_PERIOD),$(CHECKS_DIR)/reset_gate_fault.log),\
	    'reset gate: rst_n release with gate flops')

# Four-state runs of the testbench
# Sign-off runs the testbench in two states without the RTL's assertions, so
# every run is repeated here in four states with the assertions evaluated.
# The random start run is also repeated from two-state starts of the design.
BENCH_FILES   := $(shell jq -r '.bench.files[]' design.json)
BENCH_SOURCES := $(RESET_X_SOURCES) $(RESET_GATE_CHECKER) $(BENCH_FILES)
BENCH_RUNS    := $(shell jq -r '.bench.plusargs[] | gsub(" "; ",")' design.json)
BENCH_PERIOD  := $(shell jq -r '.clocks[0].period_ns' design.json)
BENCH_STARTS  ?= 1 random:1 random:2 random:3
BENCH_RANDOM_START_RUN := +test=random_start

.PHONY: check-bench-4state

check-bench-4state:
	@mkdir -p $(CHECKS_DIR)/bench
	@failed=0; \
	for entry in $(foreach run,$(BENCH_RUNS),$(run)@x) $(foreach start,$(BENCH_STARTS),$(BENCH_RANDOM_START_RUN)@$(start)); do \
	    run=$${entry%@*}; \
	    start=$${entry##*@}; \
	    arguments=$$(echo $$run | tr ',' ' '); \
	    name=$$run; \
	    if [ $$start != x ]; then name="$$run from a two-state start $$start"; fi; \
	    log=$(CHECKS_DIR)/bench/$$(echo $$run@$$start | tr -c 'a-zA-Z0-9=\n' '_').log; \
	    status=0; \
	    $(call simulate,tropicbird_idx_tb,$(call sim_start,$$start,tropicbird_idx) $(BENCH_SOURCES) $$arguments +period_ns=$(BENCH_PERIOD),$$log) || status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^reset gate: ' $$log | tail -n 1)" = "BENCH PASS" ] && grep -q '^reset gate: [1-9][0-9]* releases' $$log; then \
	        echo "pass  $$name ($$(grep -o 'reset gate: [0-9]* releases' $$log))"; \
	    else \
	        echo "FAIL  $$name (status $$status)"; tail -n 5 $$log; failed=1; \
	    fi; \
	done; \
	exit $$failed

# Scan shift through every chain of the routed netlists
# Each chain shifts a pseudo-random stream longer than itself, with scan_en
# and test_mode held high, from flops that start unknown. The expected
# lengths are those of the flow's scan report. The top runs with the
# partition's netlist in every instance, so chains 0 to 31 are the partitions'
# own chains reached through the top's scan pins.
SCAN_STAGE  ?= final
SCAN_MODELS := $(CHECKS_DIR)/cell_models.v
SCAN_BENCH_idx_partition  := partition_scan_shift_tb
SCAN_BENCH_tropicbird_idx := top_scan_shift_tb
SCAN_FAULTS_idx_partition  := 'FAIL  chain 0 ' 'FAIL  chain 1 ' 'FAIL  chain 2 ' 'pass  chain 3 '
SCAN_FAULTS_tropicbird_idx := 'FAIL  chain 4 ' 'FAIL  chain 5 ' 'FAIL  chain 36 ' 'pass  chain 35 '

.PHONY: $(addprefix check-scan-shift-,$(CHECK_LEVELS)) $(addprefix check-scan-shift-faults-,$(CHECK_LEVELS))

$(SCAN_MODELS): checks/cell_models.tcl
	@mkdir -p $(@D)
	@tclsh checks/cell_models.tcl $@.new $(call cell_libs,SS) $(CELL_LEFS) > $(CHECKS_DIR)/cell_models.log 2>&1 \
	    || { cat $(CHECKS_DIR)/cell_models.log; exit 1; }
	@mv $@.new $@

# $(1) level, $(2) its netlist
scan_sources = $(SCAN_MODELS) rtl/fakeram_256x128_model.sv \
    $(if $(filter tropicbird_idx,$(1)),$(BUILD)/idx_partition/$(SCAN_STAGE).v) $(2) \
    checks/scan_shift_checker.sv checks/$(SCAN_BENCH_$(1)).sv
scan_reports = $(BUILD)/$(1)/reports/scan_chains.txt \
    $(if $(filter tropicbird_idx,$(1)),$(BUILD)/idx_partition/reports/scan_chains.txt $(BUILD)/idx_partition/$(SCAN_STAGE).v)

# Plusargs of a run, written to $(3)
scan_lengths_idx_partition = awk '/^chain / {printf "+length%d=%d\n", $$2, $$5}' $(BUILD)/idx_partition/reports/scan_chains.txt
scan_lengths_tropicbird_idx = awk -v parts=$$(grep -c -E '^ *idx_partition ' $(2)) \
        '/^chain / {size[$$2] = $$5; count++} END {for (p = 0; p < parts; p++) for (c = 0; c < count; c++) printf "+length%d=%d\n", count * p + c, size[c]}' \
        $(BUILD)/idx_partition/reports/scan_chains.txt; \
    awk '/^chain / {printf "+length%d=%d\n", $$2, $$5}' $(BUILD)/tropicbird_idx/reports/scan_chains.txt
scan_arguments = for file in $(2) $(call scan_reports,$(1)); do \
        test -f $$file || { echo "FAIL  the check could not run: $$file is missing"; exit 1; }; \
    done; \
    { $(call scan_lengths_$(1),$(1),$(2)); echo "+own_flops=$$(grep -c -E '^ *SDFH' $(2))"; echo "+seed=$(SIM_SEED)"; } > $(3)

# The chain report is rewritten when the clock-tree stage restitches the
# chains, and must come from the same build as the netlist
scan_layouts = $(call stage_target,$(1),$(SCAN_STAGE)) \
    $(if $(filter tropicbird_idx,$(1)),$(call stage_target,idx_partition,$(SCAN_STAGE)))
$(foreach level,$(CHECK_LEVELS),$(eval check-scan-shift-$(level) check-scan-shift-faults-$(level): $(call scan_layouts,$(level))))

$(addprefix check-scan-shift-,$(CHECK_LEVELS)): check-scan-shift-%: $(SCAN_MODELS)
	@$(call scan_arguments,$*,$(BUILD)/$*/$(SCAN_STAGE).v,$(CHECKS_DIR)/scan_shift_$*.args)
	@status=0; \
	$(call simulate_netlist,$(SCAN_BENCH_$*),$(call scan_sources,$*,$(BUILD)/$*/$(SCAN_STAGE).v) $$(cat $(CHECKS_DIR)/scan_shift_$*.args),$(CHECKS_DIR)/scan_shift_$*.log) \
	    || status=$$?; \
	grep -E '^(pass|FAIL)  |^scan shift:' $(CHECKS_DIR)/scan_shift_$*.log || true; \
	if [ $$status -eq 0 ] && grep -q '^scan shift: every chain shifts in order' $(CHECKS_DIR)/scan_shift_$*.log; then exit 0; fi; \
	if ! grep -q '^scan shift:' $(CHECKS_DIR)/scan_shift_$*.log; then \
	    echo "FAIL  the simulation ended with status $$status and no verdict"; tail -n 5 $(CHECKS_DIR)/scan_shift_$*.log; \
	fi; \
	exit 1

# Faults written by tests/cases/scan_shift_faults.tcl into a copy of the netlist
$(addprefix check-scan-shift-faults-,$(CHECK_LEVELS)): check-scan-shift-faults-%: $(SCAN_MODELS)
	@test -f $(BUILD)/$*/$(SCAN_STAGE).v || { echo "FAIL  the check could not run: $(BUILD)/$*/$(SCAN_STAGE).v is missing"; exit 1; }
	@tclsh tests/cases/scan_shift_faults.tcl $* $(BUILD)/$*/$(SCAN_STAGE).v $(CHECKS_DIR)/scan_faults_$*.v
	@$(call scan_arguments,$*,$(CHECKS_DIR)/scan_faults_$*.v,$(CHECKS_DIR)/scan_faults_$*.args)
	@$(call expect_failure,$(CHECKS_DIR)/scan_faults_$*.log,\
	    $(call simulate_netlist,$(SCAN_BENCH_$*),$(call scan_sources,$*,$(CHECKS_DIR)/scan_faults_$*.v) $$(cat $(CHECKS_DIR)/scan_faults_$*.args),$(CHECKS_DIR)/scan_faults_$*.log),\
	    $(SCAN_FAULTS_$*))

# Flat timing across the hierarchy
# One session for each mode and corner reads the top's and the partition's
# routed netlists and parasitics, a copy of the partition's for each instance.
FLAT_STAGE   ?= final
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_THREADS ?= 4
FLAT_TOOL    ?= $(PNR_TOOL)
FLAT_DIR     := $(CHECKS_DIR)/flat
FLAT_SPEF_idx_partition  ?= $(BUILD)/idx_partition/$(FLAT_STAGE).spef
FLAT_SPEF_tropicbird_idx ?= $(BUILD)/tropicbird_idx/$(FLAT_STAGE).spef

.PHONY: check-flat-timing check-flat-timing-faults
check-flat-timing check-flat-timing-faults: $(foreach level,idx_partition tropicbird_idx,\
    $(call stage_target,$(level),$(FLAT_STAGE)) $(call stage_parasitics,$(level),$(FLAT_STAGE)))

# Fill, decap and tap cells have no Liberty view. The netlists are read
# without them, so that the link refuses any other cell that lacks one.
flat_netlists = for level in idx_partition tropicbird_idx; do \
        test -f $(BUILD)/$$level/$(FLAT_STAGE).v || { echo "FAIL  the check could not run: $(BUILD)/$$level/$(FLAT_STAGE).v is missing"; exit 1; }; \
        grep -v -E '^ *(FILLER|DECAP|TAPCELL)\w* +\S+ +\(\);$$' $(BUILD)/$$level/$(FLAT_STAGE).v > $(FLAT_DIR)/$$level.v; \
    done

# One session: $(1) mode, $(2) corner, $(3) log, $(4) settings of a fault case
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(LIBS_$(2))" \
    FLAT_TOP_NETLIST=$(FLAT_DIR)/tropicbird_idx.v FLAT_PART_NETLIST=$(FLAT_DIR)/idx_partition.v \
    FLAT_TOP_SPEF=$(FLAT_SPEF_tropicbird_idx) FLAT_PART_SPEF=$(FLAT_SPEF_idx_partition) \
    FLAT_TOP_SDC=constraints/tropicbird_idx.sdc FLAT_PART_SDC=constraints/idx_partition.sdc \
    FLAT_REPORTS=$(FLAT_DIR)/$(1)_$(2) $(4) \
    $(FLAT_TOOL) -exit -no_init -no_splash -threads $(FLAT_THREADS) checks/flat_timing.tcl > $(3) 2>&1

flat_result = status=0; $(call flat_session,$(1),$(2),$(FLAT_DIR)/$(1)_$(2).log) || status=$$?; \
    grep -E '^(pass  |FAIL  |      |flat timing )' $(FLAT_DIR)/$(1)_$(2).log || true; \
    if ! grep -q '^flat timing $(1) $(2): met' $(FLAT_DIR)/$(1)_$(2).log; then \
        failed=$$((failed + 1)); \
        grep -q '^flat timing ' $(FLAT_DIR)/$(1)_$(2).log || { echo "FAIL  the session ended with status $$status"; tail -n 5 $(FLAT_DIR)/$(1)_$(2).log; }; \
    fi;

check-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@$(flat_netlists)
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_result,$(mode),$(corner)))) \
	if [ $$failed -ne 0 ]; then echo "flat timing: FAIL in $$failed of $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS))) mode and corner sessions"; exit 1; fi; \
	echo "flat timing: met in modes $(FLAT_MODES) at corners $(FLAT_CORNERS)"

# Two faults at func SS: a setup uncertainty 100 ps over the constraints'
# own, and the partition's parasitics without the second half of its nets
FLAT_FAULT_UNCERTAINTY := 135

check-flat-timing-faults:
	@mkdir -p $(FLAT_DIR)
	@$(flat_netlists)
	@echo "setup uncertainty of $(FLAT_FAULT_UNCERTAINTY) ps:"
	@$(call expect_failure,$(FLAT_DIR)/fault_uncertainty.log,\
	    $(call flat_session,func,SS,$(FLAT_DIR)/fault_uncertainty.log,FLAT_SETUP_UNCERTAINTY=$(FLAT_FAULT_UNCERTAINTY)),'FAIL  setup ')
	@echo "half of the partition's parasitics:"
	@tclsh tests/cases/spef_first_half.tcl $(FLAT_SPEF_idx_partition) $(FLAT_DIR)/half.spef
	@$(call expect_failure,$(FLAT_DIR)/fault_parasitics.log,\
	    $(call flat_session,func,SS,$(FLAT_DIR)/fault_parasitics.log,FLAT_PART_SPEF=$(FLAT_DIR)/half.spef),'FAIL  parasitics ')

# Port skew of the top
# Sign-off's clocks group counts the projection intake's offset registers
# into the mean that it holds the other port registers to. This check takes
# the mean over the port registers that the specification holds to it, at
# each corner in a session of its own.
PORT_SKEW_STAGE   ?= final
PORT_SKEW_CORNERS ?= SS TT FF
PORT_SKEW_THREADS ?= 4
PORT_SKEW_TOOL    ?= $(PNR_TOOL)
PORT_SKEW_DIR     := $(CHECKS_DIR)/port_skew
PORT_SKEW_DEF     ?= $(BUILD)/tropicbird_idx/$(PORT_SKEW_STAGE).def
PORT_SKEW_SPEF    ?= $(BUILD)/tropicbird_idx/$(PORT_SKEW_STAGE).spef
PORT_SKEW_FAULT_REGISTER := u_key_stream.beat_data_q[871]$$_DFF_P_

.PHONY: check-port-skew check-port-skew-fault
check-port-skew check-port-skew-fault: $(call stage_target,tropicbird_idx,$(PORT_SKEW_STAGE)) \
    $(call stage_parasitics,tropicbird_idx,$(PORT_SKEW_STAGE))

# One session: $(1) corner, $(2) log, $(3) settings of a fault case
port_skew_session = PORT_SKEW_CORNER=$(1) PORT_SKEW_LIBS="$(LIBS_$(1))" \
    PORT_SKEW_MACRO_LEFS="$(tropicbird_idx_MACRO_LEFS)" PORT_SKEW_MACRO_LIBS="$(tropicbird_idx_MACRO_LIBS_$(1))" \
    PORT_SKEW_DEF=$(PORT_SKEW_DEF) PORT_SKEW_SPEF=$(PORT_SKEW_SPEF) PORT_SKEW_SDC=constraints/tropicbird_idx.sdc \
    PORT_SKEW_CONFIG=signoff/tropicbird_idx.toml PORT_SKEW_REPORTS=$(PORT_SKEW_DIR)/func_$(1) $(3) \
    $(PORT_SKEW_TOOL) -exit -no_init -no_splash -threads $(PORT_SKEW_THREADS) checks/port_skew.tcl > $(2) 2>&1

port_skew_result = status=0; $(call port_skew_session,$(1),$(PORT_SKEW_DIR)/func_$(1).log) || status=$$?; \
    grep -E '^(pass  |FAIL  |      |port skew )' $(PORT_SKEW_DIR)/func_$(1).log || true; \
    if ! grep -q '^port skew func $(1): met' $(PORT_SKEW_DIR)/func_$(1).log; then \
        failed=$$((failed + 1)); \
        grep -q '^port skew ' $(PORT_SKEW_DIR)/func_$(1).log || { echo "FAIL  the session ended with status $$status"; tail -n 5 $(PORT_SKEW_DIR)/func_$(1).log; }; \
    fi;

check-port-skew:
	@mkdir -p $(PORT_SKEW_DIR)
	@failed=0; \
	$(foreach corner,$(PORT_SKEW_CORNERS),$(call port_skew_result,$(corner))) \
	if [ $$failed -ne 0 ]; then echo "port skew: FAIL in $$failed of $(words $(PORT_SKEW_CORNERS)) corners"; exit 1; fi; \
	echo "port skew: met at corners $(PORT_SKEW_CORNERS)"

# One port register of the key stream clocked from the clk pin, at SS. The
# moved pin leaves its old leaf net partly annotated, which the fault case
# allows.
check-port-skew-fault:
	@mkdir -p $(PORT_SKEW_DIR)
	@GOOD_DEF=$(PORT_SKEW_DEF) BAD_DEF=$(PORT_SKEW_DIR)/fault.def FAULT_REGISTER='$(PORT_SKEW_FAULT_REGISTER)' \
	MACRO_LEFS="$(tropicbird_idx_MACRO_LEFS)" \
	$(PORT_SKEW_TOOL) -exit -no_init -no_splash tests/cases/port_skew_fault.tcl > $(PORT_SKEW_DIR)/fault_def.log 2>&1 \
	    || { tail -n 5 $(PORT_SKEW_DIR)/fault_def.log; exit 1; }
	@$(call expect_failure,$(PORT_SKEW_DIR)/fault.log,\
	    $(call port_skew_session,SS,$(PORT_SKEW_DIR)/fault.log,PORT_SKEW_DEF=$(PORT_SKEW_DIR)/fault.def PORT_SKEW_UNANNOTATED=1 PORT_SKEW_REPORTS=$(PORT_SKEW_DIR)/fault),\
	    'FAIL  clk at SS')

# Threshold-voltage mix of each level's routed netlist, against the
# specification's limit on SLVT cells
VT_STAGE      ?= final
VT_SLVT_LIMIT ?= 32

.PHONY: $(addprefix check-vt-share-,$(CHECK_LEVELS)) check-vt-share-fault

$(foreach level,$(CHECK_LEVELS),$(eval check-vt-share-$(level): $(call stage_target,$(level),$(VT_STAGE))))

$(addprefix check-vt-share-,$(CHECK_LEVELS)): check-vt-share-%:
	@tclsh checks/vt_share.tcl $(BUILD)/$*/$(VT_STAGE).v $(VT_SLVT_LIMIT)

check-vt-share-fault:
	@mkdir -p $(CHECKS_DIR)
	@tclsh tests/cases/vt_share_fault.tcl $(CHECKS_DIR)/vt_share_fault.v
	@$(call expect_failure,$(CHECKS_DIR)/vt_share_fault.log,\
	    tclsh checks/vt_share.tcl $(CHECKS_DIR)/vt_share_fault.v $(VT_SLVT_LIMIT),'FAIL  SLVT share' 'FAIL  RVT and SRAM cells')

# Formal proofs that the mutant survivors change no output. Status 1 means a
# survivor differs, a proof crashed or the caught mutant gave no
# counterexample; status 2 means some survivor is only bounded or undecided.
# make drop-check-mutant-proofs runs the drop partition's survivors.
MUTANT_PROOF_DIR ?= $(BUILD)/mutant_proofs

.PHONY: check-mutant-proofs
check-mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR) MUTANT_PROOF_REVISION=$(REVISION) \
	    python3 checks/mutant_proofs.py 2>&1 | tee $(MUTANT_PROOF_DIR)/results.txt; \
	exit $${PIPESTATUS[0]}
