# Query time for set orders of the block scores, on the RTL and the synthesized netlists

# make drop-check-block-order runs the same orders and the packed sequences on
# the final drop's patched copy.
BLOCK_ORDER_DIR    = $(CHECKS_DIR)/block_order
BLOCK_ORDER_BENCH := checks/block_order_tb.sv
BLOCK_ORDER_RUNS   = random newest oldest middle worst short partial $(if $(filter drop,$(REVISION)),packed)
BLOCK_ORDER_JOBS  ?= 4

# One run: $(1) plusargs, $(2) sources with the bench, $(3) log. The run's
# status goes beside the log.
block_order_run = status=0; \
    $(call simulate,block_order_tb,$(2) $(1) +period_ns=$(BENCH_PERIOD),$(3)) || status=$$?; \
    echo $$status > $(3).status

# A run passes when the simulator ends with status 0 and BENCH PASS is the last line.
# $(1) name, $(2) log
block_order_verdict = status=$$(cat $(2).status 2>/dev/null || echo none); \
    if [ "$$status" = 0 ] && [ "$$(tail -n 1 $(2))" = "BENCH PASS" ]; then echo "pass  $(1)"; \
    else echo "FAIL  $(1) (status $$status): $$(grep -m 1 'BENCH FAIL' $(2) || tail -n 1 $(2))"; failed=1; fi; \
    sed -n 's/^summary: /      /p' $(2);

.PHONY: check-block-order check-block-order-gates check-block-order-faults

check-block-order: SIM_RUN_THREADS := 1
check-block-order:
	@mkdir -p $(BLOCK_ORDER_DIR)/rtl
	@rm -f $(BLOCK_ORDER_DIR)/rtl/*.log $(BLOCK_ORDER_DIR)/rtl/*.status
	@running=0; \
	for order in $(BLOCK_ORDER_RUNS); do \
	    ( $(call block_order_run,+order=$$order,$(RESET_X_SOURCES) tb/idx_reference_pkg.sv $(BLOCK_ORDER_BENCH),$(BLOCK_ORDER_DIR)/rtl/$$order.log) ) & \
	    running=$$((running + 1)); \
	    if [ $$running -ge $(BLOCK_ORDER_JOBS) ]; then wait -n || true; running=$$((running - 1)); fi; \
	done; \
	wait
	@failed=0; \
	for order in $(BLOCK_ORDER_RUNS); do \
	    $(call block_order_verdict,$$order,$(BLOCK_ORDER_DIR)/rtl/$$order.log) \
	done; \
	exit $$failed

# Newest highest at 12.5% on the synthesized netlists, the partition's in every
# instance of the top. The top's synthesis reads the partition's timing views,
# which come from its layout, so the check builds nothing and takes the
# netlists that are there.
BLOCK_ORDER_GATE_STAGE ?= synth
BLOCK_ORDER_GATE_RUN   ?= +order=newest +fraction=eighth
BLOCK_ORDER_NETLISTS    = $(BUILD)/idx_partition/$(BLOCK_ORDER_GATE_STAGE).v $(BUILD)/tropicbird_idx/$(BLOCK_ORDER_GATE_STAGE).v

check-block-order-gates: SIM_TIMEOUT := 3600
check-block-order-gates: $(SCAN_MODELS)
	@mkdir -p $(BLOCK_ORDER_DIR)/gates
	@for file in $(BLOCK_ORDER_NETLISTS); do \
	    test -f $$file || { echo "FAIL  the check could not run: $$file is missing"; exit 1; }; \
	done
	@status=0; \
	$(call simulate_netlist,block_order_tb,$(SCAN_MODELS) rtl/fakeram_256x128_model.sv $(BLOCK_ORDER_NETLISTS) \
	    tb/idx_reference_pkg.sv $(BLOCK_ORDER_BENCH) $(BLOCK_ORDER_GATE_RUN) +period_ns=$(BENCH_PERIOD),$(BLOCK_ORDER_DIR)/gates/newest_eighth.log) \
	    || status=$$?; \
	echo $$status > $(BLOCK_ORDER_DIR)/gates/newest_eighth.log.status; \
	failed=0; \
	$(call block_order_verdict,newest highest at 12.5% on the $(BLOCK_ORDER_GATE_STAGE) netlists,$(BLOCK_ORDER_DIR)/gates/newest_eighth.log) \
	exit $$failed

# Each patch in tests/cases/block_order plants a fault in a copy of the bench.
# Its header names a run and a message, and that run must end in BENCH FAIL
# with the message in its log.
BLOCK_ORDER_FAULTS := $(sort $(wildcard tests/cases/block_order/*.patch))

check-block-order-faults: SIM_RUN_THREADS := 1
check-block-order-faults:
	@test -n "$(BLOCK_ORDER_FAULTS)" || { echo "FAIL  tests/cases/block_order holds no patch"; exit 1; }
	@mkdir -p $(BLOCK_ORDER_DIR)/faults
	@running=0; \
	for fault in $(BLOCK_ORDER_FAULTS); do \
	    name=$$(basename $$fault .patch); \
	    copy=$(BLOCK_ORDER_DIR)/faults/$$name; \
	    rm -rf $$copy && mkdir -p $$copy/checks && cp $(BLOCK_ORDER_BENCH) $$copy/checks/; \
	    if ! patch -d $$copy -p1 --forward --batch --fuzz=0 --quiet < $$fault; then \
	        echo "the patch does not apply to the bench" > $$copy/run.log; echo none > $$copy/run.log.status; continue; \
	    fi; \
	    run=$$(sed -n 's/^run: //p' $$fault); \
	    ( $(call block_order_run,+order=$$run,$(RESET_X_SOURCES) tb/idx_reference_pkg.sv $$copy/$(BLOCK_ORDER_BENCH),$$copy/run.log) ) & \
	    running=$$((running + 1)); \
	    if [ $$running -ge $(BLOCK_ORDER_JOBS) ]; then wait -n || true; running=$$((running - 1)); fi; \
	done; \
	wait
	@failed=0; \
	for fault in $(BLOCK_ORDER_FAULTS); do \
	    name=$$(basename $$fault .patch); \
	    log=$(BLOCK_ORDER_DIR)/faults/$$name/run.log; \
	    run=$$(sed -n 's/^run: //p' $$fault); \
	    expect=$$(sed -n 's/^expect: //p' $$fault); \
	    status=$$(cat $$log.status 2>/dev/null || echo none); \
	    if [ -n "$$expect" ] && [ "$$status" = 1 ] && tail -n 1 $$log | grep -q '^BENCH FAIL' && grep -q "$$expect" $$log; then \
	        echo "pass  $$name: $$run failed with '$$expect'"; \
	    else \
	        echo "FAIL  $$name: $$run did not fail with '$$expect' (status $$status)"; tail -n 3 $$log; failed=1; \
	    fi; \
	done; \
	exit $$failed
