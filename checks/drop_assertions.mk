# The final drop's internal assertions, bound into the drop's bench runs

ifeq ($(REVISION),drop)

ASSERTION_DIR      = $(CHECKS_DIR)/assertions
ASSERTION_CHECKER := checks/drop_assertions.sv
ASSERTION_NAMES   := bound_write_once pick_once started_after_copies mask_window scan_last
ASSERTION_JOBS    ?= 2

# The sweep in mask_order moves its write three clk cycles a step, so one
# phase of cfg_clk against clk meets only every third edge around r. The
# bench's seed 2 moves that phase and a 1.0 ns clk moves the step's origin,
# and together the three runs meet every edge from r - 6 to r + 2.
SWEEP_RUNS     := +test=mask_order +test=mask_order,+seed=2 +test=mask_order,+period_ns=1.0
ASSERTION_RUNS  = $(BENCH_RUNS) $(filter-out +test=mask_order,$(SWEEP_RUNS))

# One run of the bench with the checker bound: $(1) run (plusargs joined by
# commas), $(2) RTL sources, $(3) log. The run's status goes beside the log.
assertion_run = arguments=$$(echo $(1) | tr ',' ' '); \
    case "$$arguments" in *period_ns=*) ;; *) arguments="$$arguments +period_ns=$(BENCH_PERIOD)";; esac; \
    status=0; \
    $(call simulate,tropicbird_idx_tb,$(2) $(RESET_GATE_CHECKER) $(ASSERTION_CHECKER) $(BENCH_FILES) $$arguments,$(3)) || status=$$?; \
    echo $$status > $(3).status

assertion_log = $(ASSERTION_DIR)/$$(echo $(1) | tr -c 'a-zA-Z0-9=.\n' '_').log

.PHONY: check-assertions check-assertions-faults

check-assertions: SIM_RUN_THREADS := 1
check-assertions:
	@mkdir -p $(ASSERTION_DIR)
	@rm -f $(ASSERTION_DIR)/*.log $(ASSERTION_DIR)/*.status
	@running=0; \
	for run in $(ASSERTION_RUNS); do \
	    ( $(call assertion_run,$$run,$(RESET_X_SOURCES),$(call assertion_log,$$run)) ) & \
	    running=$$((running + 1)); \
	    if [ $$running -ge $(ASSERTION_JOBS) ]; then wait -n || true; running=$$((running - 1)); fi; \
	done; \
	wait
	@failed=0; \
	for run in $(ASSERTION_RUNS); do \
	    log=$(call assertion_log,$$run); \
	    status=$$(cat $$log.status 2>/dev/null || echo none); \
	    summary=$$(grep -h '^drop assertions checked: ' $$log || true); \
	    last=$$(grep -v -e '^reset gate: ' -e '^drop assertions' $$log | tail -n 1); \
	    problem=""; \
	    if [ "$$status" != 0 ]; then problem="the simulator ended with status $$status"; \
	    elif grep -q 'drop assertion [a-z_]*:' $$log; then problem="$$(grep -c 'drop assertion [a-z_]*:' $$log) failed assertions"; \
	    elif [ "$$last" != "BENCH PASS" ]; then problem="no BENCH PASS at the end"; \
	    elif [ -z "$$summary" ]; then problem="no summary from the checker"; \
	    else \
	        for name in $(ASSERTION_NAMES); do \
	            count=$$(echo "$$summary" | grep -o "$$name [0-9]*" | cut -d' ' -f2); \
	            if [ -z "$$count" ] || [ "$$count" -eq 0 ]; then problem="$$problem $$name never attempted"; fi; \
	        done; \
	    fi; \
	    if [ -z "$$problem" ]; then echo "pass  $$run: $${summary#drop assertions checked: }"; \
	    else echo "FAIL  $$run: $$problem"; grep -m 3 'drop assertion [a-z_]*:' $$log || tail -n 3 $$log; failed=1; fi; \
	done; \
	writes=""; changes=""; \
	for run in $(SWEEP_RUNS); do \
	    log=$(call assertion_log,$$run); \
	    writes="$$writes $$(grep -h '^drop assertions: mask writes at' $$log | cut -d: -f3)"; \
	    changes="$$changes $$(grep -h '^drop assertions: of which changed' $$log | cut -d: -f3)"; \
	done; \
	echo "mask writes at each edge from r - 6 to r + 2 over the sweeps:"; \
	echo "$$writes" | awk '{ for (i = 1; i <= NF; i++) sum[(i - 1) % 9] += $$i } \
	    END { line = "  writes"; for (o = 0; o < 9; o++) line = line sprintf(" %d", sum[o]); print line }'; \
	echo "$$changes" | awk -v expected=$$((9 * $(words $(SWEEP_RUNS)))) '{ for (i = 1; i <= NF; i++) sum[(i - 1) % 9] += $$i } \
	    END { line = "  changing the word"; for (o = 0; o < 9; o++) line = line sprintf(" %d", sum[o]); print line; \
	          if (NF != expected) { print "FAIL  the sweeps gave " NF " of " expected " histogram counts"; exit 1 } \
	          for (o = 0; o < 9; o++) if (sum[o] == 0) { printf "FAIL  no word-changing write at r%+d\n", o - 6; bad = 1 } \
	          exit bad }' || failed=1; \
	exit $$failed

# Each patch in tests/cases/drop_assertions plants one fault in a copy of the
# drop's RTL. Its header names a run and a message, and that run must fail
# with the message.
ASSERTION_FAULTS := $(sort $(wildcard tests/cases/drop_assertions/*.patch))

check-assertions-faults: SIM_RUN_THREADS := 1
check-assertions-faults:
	@mkdir -p $(ASSERTION_DIR)/faults
	@running=0; \
	for fault in $(ASSERTION_FAULTS); do \
	    name=$$(basename $$fault .patch); \
	    copy=$(ASSERTION_DIR)/faults/$$name; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/; \
	    if ! patch -d $$copy -p1 --forward --batch --fuzz=0 --quiet < $$fault; then \
	        echo "patch does not apply" > $$copy/run.log; echo 1 > $$copy/run.log.status; continue; \
	    fi; \
	    run=$$(sed -n 's/^run: //p' $$fault); \
	    ( $(call assertion_run,$$run,$(call fault_sources,$$copy/rtl),$$copy/run.log) ) & \
	    running=$$((running + 1)); \
	    if [ $$running -ge $(ASSERTION_JOBS) ]; then wait -n || true; running=$$((running - 1)); fi; \
	done; \
	wait
	@failed=0; \
	for fault in $(ASSERTION_FAULTS); do \
	    name=$$(basename $$fault .patch); \
	    log=$(ASSERTION_DIR)/faults/$$name/run.log; \
	    run=$$(sed -n 's/^run: //p' $$fault); \
	    expect=$$(sed -n 's/^expect: //p' $$fault); \
	    status=$$(cat $$log.status 2>/dev/null || echo none); \
	    if [ "$$status" = 1 ] && grep -q "$$expect" $$log; then \
	        echo "pass  $$name: $$run failed with '$$(grep -m 1 "$$expect" $$log | sed 's/^.*\(drop assertion\)/\1/' | cut -c1-110)'"; \
	    else \
	        echo "FAIL  $$name: $$run did not fail with '$$expect' (status $$status)"; tail -n 3 $$log; failed=1; \
	    fi; \
	done; \
	exit $$failed

endif
