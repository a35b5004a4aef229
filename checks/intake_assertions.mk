# The projection intake's lockup latches and duplicated dispatch, checked in every bench run

# The drop's patches leave proj_intake alone, so the same checker and faults
# serve it as they are (make drop-check-intake-assertions).
INTAKE_DIR      = $(CHECKS_DIR)/intake_assertions
INTAKE_CHECKER := checks/intake_assertions.sv
INTAKE_KNOWN   := dispatch_query dispatch head_free running latches
INTAKE_JOBS    ?= 2

# One bench run with the checker bound: $(1) run (plusargs joined by commas),
# $(2) RTL sources, $(3) log. The run's status goes beside the log.
intake_run = arguments=$$(echo $(1) | tr ',' ' '); \
    status=0; \
    $(call simulate,tropicbird_idx_tb,$(2) $(RESET_GATE_CHECKER) $(INTAKE_CHECKER) $(BENCH_FILES) $$arguments +period_ns=$(BENCH_PERIOD),$(3)) || status=$$?; \
    echo $$status > $(3).status

intake_log = $(INTAKE_DIR)/$$(echo $(1) | tr -c 'a-zA-Z0-9=.\n' '_').log

.PHONY: check-intake-assertions check-intake-assertions-faults

check-intake-assertions: SIM_RUN_THREADS := 1
check-intake-assertions:
	@mkdir -p $(INTAKE_DIR)
	@rm -f $(INTAKE_DIR)/*.log $(INTAKE_DIR)/*.status
	@running=0; \
	for run in $(BENCH_RUNS); do \
	    ( $(call intake_run,$$run,$(RESET_X_SOURCES),$(call intake_log,$$run)) ) & \
	    running=$$((running + 1)); \
	    if [ $$running -ge $(INTAKE_JOBS) ]; then wait -n || true; running=$$((running - 1)); fi; \
	done; \
	wait
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(call intake_log,$$run); \
	    status=$$(cat $$log.status 2>/dev/null || echo none); \
	    edges=$$(sed -n 's/^intake assertions checked: \([0-9]*\)$$/\1/p' $$log); \
	    known=$$(grep -h '^intake assertions known: ' $$log || true); \
	    last=$$(grep -v -e '^reset gate: ' -e '^intake assertions' $$log | tail -n 1); \
	    problem=""; \
	    if [ "$$status" != 0 ]; then problem="the simulator ended with status $$status"; \
	    elif grep -q 'intake assertion [a-z_]*:' $$log; then problem="$$(grep -c 'intake assertion [a-z_]*:' $$log) failed assertions"; \
	    elif [ "$$last" != "BENCH PASS" ]; then problem="no BENCH PASS at the end"; \
	    elif [ -z "$$edges" ] || [ -z "$$known" ]; then problem="no summary from the checker"; \
	    elif [ "$$edges" -eq 0 ]; then problem="no edge checked"; \
	    else \
	        for name in $(INTAKE_KNOWN); do \
	            count=$$(echo "$$known" | grep -o "$$name [0-9]*" | cut -d' ' -f2); \
	            if [ -z "$$count" ] || [ "$$count" -eq 0 ]; then problem="$$problem $$name never known"; fi; \
	        done; \
	    fi; \
	    if [ -z "$$problem" ]; then echo "pass  $$run: $$edges edges, $${known#intake assertions known: }"; \
	    else echo "FAIL  $$run: $$problem"; grep -m 3 'intake assertion [a-z_]*:' $$log || tail -n 3 $$log; failed=1; fi; \
	done; \
	exit $$failed

# Each patch in tests/cases/intake_assertions plants one fault in a copy of
# the RTL. Its header names a run and a message, and that run must fail with
# the message. A latch of the wrong transparency is not among them, because a
# zero-delay simulation reads the same values through it, and only static
# timing can find it.
INTAKE_FAULTS := $(sort $(wildcard tests/cases/intake_assertions/*.patch))

check-intake-assertions-faults: SIM_RUN_THREADS := 1
check-intake-assertions-faults:
	@test -n "$(INTAKE_FAULTS)" || { echo "FAIL  tests/cases/intake_assertions holds no patch"; exit 1; }
	@mkdir -p $(INTAKE_DIR)/faults
	@running=0; \
	for fault in $(INTAKE_FAULTS); do \
	    name=$$(basename $$fault .patch); \
	    copy=$(INTAKE_DIR)/faults/$$name; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/; \
	    if ! patch -d $$copy -p1 --forward --batch --fuzz=0 --quiet < $$fault; then \
	        echo "patch does not apply" > $$copy/run.log; echo none > $$copy/run.log.status; continue; \
	    fi; \
	    run=$$(sed -n 's/^run: //p' $$fault); \
	    ( $(call intake_run,$$run,$(call fault_sources,$$copy/rtl),$$copy/run.log) ) & \
	    running=$$((running + 1)); \
	    if [ $$running -ge $(INTAKE_JOBS) ]; then wait -n || true; running=$$((running - 1)); fi; \
	done; \
	wait
	@failed=0; \
	for fault in $(INTAKE_FAULTS); do \
	    name=$$(basename $$fault .patch); \
	    log=$(INTAKE_DIR)/faults/$$name/run.log; \
	    run=$$(sed -n 's/^run: //p' $$fault); \
	    expect=$$(sed -n 's/^expect: //p' $$fault); \
	    status=$$(cat $$log.status 2>/dev/null || echo none); \
	    if [ -n "$$expect" ] && [ "$$status" = 1 ] && grep -q "$$expect" $$log; then \
	        echo "pass  $$name: $$run failed with '$$(grep -m 1 "$$expect" $$log | sed 's/^.*\(intake assertion\)/\1/' | cut -c1-110)'"; \
	    else \
	        echo "FAIL  $$name: $$run did not fail with '$$expect' (status $$status)"; tail -n 3 $$log; failed=1; \
	    fi; \
	done; \
	exit $$failed
