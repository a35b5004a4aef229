# Continuous integration: the steps that every landing must pass

CI_DIR      ?= $(BUILD)/ci
CI_JOBS     ?= 4
CI_THREADS  ?= 2
CI_FUNCTION ?= lock,design,bench,coverage
CI_LEVELS   := idx_partition tropicbird_idx

# Mutants take most of the time. Each one waits for sign-off's proof that it
# changes no output, which on the whole top runs to its 20 s limit, so the
# top's step gets three times the threads, and both start first.
CI_MUTANT_THREADS_tropicbird_idx ?= $(shell echo $$(( 3 * $(CI_THREADS) )))
CI_MUTANT_THREADS_idx_partition  ?= $(CI_THREADS)

# The top is placed against the placed partition's views, so that CI needs
# no routing
CI_VIEW_STAGE ?= place

# Longest first, so that every job stays busy
CI_STEPS := $(addprefix mutants-,tropicbird_idx idx_partition) \
    place-idx_partition early-idx_partition \
    $(addprefix function-,$(CI_LEVELS)) workload-seeds \
    place-tropicbird_idx early-tropicbird_idx \
    $(addprefix equiv-,$(CI_LEVELS)) equiv-fault-idx_partition \
    $(addprefix floorplan-,$(CI_LEVELS)) $(addprefix floorplan-faults-,$(CI_LEVELS)) floorplan-settings-fault \
    reset-x reset-x-short reset-x-fault reset-gate-fault bench-4state model \
    block-order block-order-faults workload-seeds-faults reg-port-reset reg-port-reset-faults

# One step: $(1) name, $(2) command. The output goes to the step's log, and
# a line with the verdict and time goes to the results.
ci_step = @start=$$(date +%s); status=0; \
    ( $(2) ) > $(CI_DIR)/$(1).log 2>&1 || status=$$?; \
    seconds=$$(( $$(date +%s) - start )); \
    if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
    printf '%-4s  %-32s %5d s\n' $$verdict $(1) $$seconds | tee -a $(CI_DIR)/results.txt; \
    if [ $$status -ne 0 ]; then tail -n 25 $(CI_DIR)/$(1).log | sed 's/^/      /'; exit 1; fi

# Steps after placement must not start the flow again, since several run at
# once and the stage stamps are not safe to rewrite in parallel.
ci_placed = $(MAKE) --no-print-directory $(foreach level,$(CI_LEVELS),-o $(BUILD)/$(level)/place.odb)

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) THREADS=$(CI_THREADS) VIEW_STAGE=$(CI_VIEW_STAGE) \
	    $(addprefix ci-,$(CI_STEPS)) || true
	@echo; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    line=$$(grep -E "^[A-Z]+  $$step " $(CI_DIR)/results.txt || printf 'FAIL  %-32s not run' $$step); \
	    echo "$$line"; \
	    case $$line in PASS*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	[ $$failed -eq 0 ]

# Query time for set orders of the block scores, and the bench against its planted faults
ci-block-order:
	$(call ci_step,block-order,$(MAKE) --no-print-directory check-block-order BLOCK_ORDER_JOBS=$(CI_THREADS))

ci-block-order-faults:
	$(call ci_step,block-order-faults,$(MAKE) --no-print-directory check-block-order-faults BLOCK_ORDER_JOBS=$(CI_THREADS))

# Register requests across a reset of cfg_clk, and the bench against its planted faults
ci-reg-port-reset:
	$(call ci_step,reg-port-reset,$(MAKE) --no-print-directory check-reg-port-reset REG_PORT_RESET_JOBS=$(CI_THREADS))

ci-reg-port-reset-faults:
	$(call ci_step,reg-port-reset-faults,$(MAKE) --no-print-directory check-reg-port-reset-faults REG_PORT_RESET_JOBS=$(CI_THREADS))

# The workload over seeds 1 to 100, whose misses must be exactly the listed ones
ci-workload-seeds:
	$(call ci_step,workload-seeds,$(MAKE) --no-print-directory check-workload-seeds WORKLOAD_SEED_JOBS=$(CI_THREADS))

ci-workload-seeds-faults:
	$(call ci_step,workload-seeds-faults,$(MAKE) --no-print-directory check-workload-seeds-faults WORKLOAD_SEED_JOBS=$(CI_THREADS))

# Function
ci-bench-4state:
	$(call ci_step,bench-4state,$(MAKE) --no-print-directory check-bench-4state)

ci-model:
	$(call ci_step,model,python3 -m pytest -q model)

$(addprefix ci-function-,$(CI_LEVELS)): ci-function-%:
	$(call ci_step,function-$*,signoff run signoff/$*.toml --only $(CI_FUNCTION) -j $(CI_THREADS) --out $(CI_DIR)/function_$*)

$(addprefix ci-mutants-,$(CI_LEVELS)): ci-mutants-%:
	$(call ci_step,mutants-$*,signoff run signoff/$*.toml --only mutants -j $(CI_MUTANT_THREADS_$*) --out $(CI_DIR)/mutants_$*)

# Flow through global placement
ci-place-idx_partition:
	$(call ci_step,place-idx_partition,$(MAKE) --no-print-directory idx_partition-place)

ci-place-tropicbird_idx: ci-place-idx_partition
	$(call ci_step,place-tropicbird_idx,$(MAKE) --no-print-directory tropicbird_idx-place)

# Checks of the placed levels
$(addprefix ci-equiv-,$(CI_LEVELS)): ci-equiv-%: ci-place-%
	$(call ci_step,equiv-$*,$(ci_placed) equiv-$*)

ci-equiv-fault-idx_partition: ci-place-idx_partition
	$(call ci_step,equiv-fault-idx_partition,$(ci_placed) equiv-fault-idx_partition)

$(addprefix ci-early-,$(CI_LEVELS)): ci-early-%: ci-place-%
	$(call ci_step,early-$*,$(ci_placed) $*-early)

$(addprefix ci-floorplan-,$(CI_LEVELS)): ci-floorplan-%: ci-place-%
	$(call ci_step,floorplan-$*,$(ci_placed) check-floorplan-$*)

$(addprefix ci-floorplan-faults-,$(CI_LEVELS)): ci-floorplan-faults-%: ci-place-%
	$(call ci_step,floorplan-faults-$*,$(ci_placed) check-floorplan-faults-$*)

ci-floorplan-settings-fault: ci-place-idx_partition
	$(call ci_step,floorplan-settings-fault,$(ci_placed) check-floorplan-settings-fault)

# Four-state reset simulation
ci-reset-x:
	$(call ci_step,reset-x,$(MAKE) --no-print-directory check-reset-x)

ci-reset-x-short:
	$(call ci_step,reset-x-short,$(MAKE) --no-print-directory check-reset-x-short)

ci-reset-x-fault:
	$(call ci_step,reset-x-fault,$(MAKE) --no-print-directory check-reset-x-fault)

# The assertion behind the reset gates' false path, on a planted fault
ci-reset-gate-fault:
	$(call ci_step,reset-gate-fault,$(MAKE) --no-print-directory check-reset-gate-fault)
