# The testbench's sustained workload over many seeds, against a list of known misses

# make drop-check-workload-seeds runs the final drop's bench and RTL in its
# patched copy, against the drop's own list.
WORKLOAD_SEED_COUNT   ?= 100
WORKLOAD_SEED_JOBS    ?= 2
WORKLOAD_SEED_TIMEOUT ?= 300
WORKLOAD_SEED_LIST    ?= tests/cases/workload_seeds/$(REVISION).txt
WORKLOAD_SEED_DIR     ?= $(CHECKS_DIR)/workload_seeds

# The specification's query-time goal
WORKLOAD_SEED_GOAL := 4499

# Sign-off's workload run: the design's sources, the SRAM model named for the
# macro, and the bench's files and plusargs
WORKLOAD_SEED_RUN     := $(shell jq -r '.bench.plusargs[] | select(test("^\\+test=workload( |$$)"))' design.json)
WORKLOAD_SEED_SOURCES := $(tropicbird_idx_RTL) rtl/fakeram_256x128_model.sv tb/cell_models.sv $(BENCH_FILES)

# Seeds 1 to $(2) and every seed that the list $(1) names
workload_seed_set = $$( { seq 1 $(2); sed -n 's/^\([0-9][0-9]*\)[[:space:]].*/\1/p' $(1); } | sort -n -u )

# Runs of the seeds in shell variable seeds into folder $(1), each with its
# status beside its log
workload_seed_runs = mkdir -p $(1); \
    rm -f $(1)/seed_*.log $(1)/seed_*.log.status; \
    running=0; \
    for seed in $$seeds; do \
        ( status=0; \
          $(call simulate,tropicbird_idx_tb,$(WORKLOAD_SEED_SOURCES) $(WORKLOAD_SEED_RUN) +seed=$$seed,$(1)/seed_$$seed.log) || status=$$?; \
          echo $$status > $(1)/seed_$$seed.log.status ) & \
        running=$$((running + 1)); \
        if [ $$running -ge $(WORKLOAD_SEED_JOBS) ]; then wait -n || true; running=$$((running - 1)); fi; \
    done; \
    wait

# Verdict on folder $(2) against list $(1)
workload_seed_verdict = tclsh checks/workload_seeds.tcl $(1) $(2) $(WORKLOAD_SEED_GOAL) $$seeds

.PHONY: check-workload-seeds check-workload-seeds-faults

check-workload-seeds: SIM_RUN_THREADS := 1
check-workload-seeds: SIM_TIMEOUT := $(WORKLOAD_SEED_TIMEOUT)
check-workload-seeds:
	@test -n "$(WORKLOAD_SEED_RUN)" || { echo "FAIL  the design's bench has no workload run"; exit 1; }
	@test -f $(WORKLOAD_SEED_LIST) || { echo "FAIL  the list of known misses $(WORKLOAD_SEED_LIST) is missing"; exit 1; }
	@seeds=$(call workload_seed_set,$(WORKLOAD_SEED_LIST),$(WORKLOAD_SEED_COUNT)); \
	$(call workload_seed_runs,$(WORKLOAD_SEED_DIR)); \
	$(call workload_seed_verdict,$(WORKLOAD_SEED_LIST),$(WORKLOAD_SEED_DIR))

# Each list in tests/cases/workload_seeds/faults for this revision is wrong
# about one seed, and its header names the failure that the check must
# report. The faults run seeds 1 and 2 and those that their lists name. A run
# cut short before its verdict must fail the check too.
WORKLOAD_SEED_FAULTS      := $(sort $(wildcard tests/cases/workload_seeds/faults/$(REVISION)_*.txt))
WORKLOAD_SEED_FAULT_COUNT ?= 2
WORKLOAD_SEED_CUT_FAILURE := 'FAIL  seed 1: ' 'no verdict, status 124'

check-workload-seeds-faults: SIM_RUN_THREADS := 1
check-workload-seeds-faults: SIM_TIMEOUT := $(WORKLOAD_SEED_TIMEOUT)
check-workload-seeds-faults:
	@test -n "$(WORKLOAD_SEED_FAULTS)" || { echo "FAIL  tests/cases/workload_seeds/faults holds no list for $(REVISION)"; exit 1; }
	@seeds=$$(for list in $(WORKLOAD_SEED_FAULTS); do echo $(call workload_seed_set,$$list,$(WORKLOAD_SEED_FAULT_COUNT)); done | tr ' ' '\n' | sort -n -u); \
	$(call workload_seed_runs,$(WORKLOAD_SEED_DIR)/faults)
	@for list in $(WORKLOAD_SEED_FAULTS); do \
	    name=$$(basename $$list .txt); \
	    expect=$$(sed -n 's/^# expect: //p' $$list); \
	    seeds=$(call workload_seed_set,$$list,$(WORKLOAD_SEED_FAULT_COUNT)); \
	    echo "$$name:"; \
	    test -n "$$expect" || { echo "$$list names no expected failure"; exit 1; }; \
	    $(call expect_failure,$(WORKLOAD_SEED_DIR)/faults/$$name.out,\
	        $(call workload_seed_verdict,$$list,$(WORKLOAD_SEED_DIR)/faults),"$$expect"); \
	done
	@echo "seed 1 cut short by a time-out:"
	@mkdir -p $(WORKLOAD_SEED_DIR)/faults/cut
	@head -n 3 $(WORKLOAD_SEED_DIR)/faults/seed_1.log > $(WORKLOAD_SEED_DIR)/faults/cut/seed_1.log
	@echo 124 > $(WORKLOAD_SEED_DIR)/faults/cut/seed_1.log.status
	@seeds=1; \
	$(call expect_failure,$(WORKLOAD_SEED_DIR)/faults/cut.out,\
	    $(call workload_seed_verdict,/dev/null,$(WORKLOAD_SEED_DIR)/faults/cut),$(WORKLOAD_SEED_CUT_FAILURE))
