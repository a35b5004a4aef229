# Register requests across a reset of cfg_clk alone, on the RTL

# The drop's patches leave reg_port alone, so the same bench and faults serve
# it as they are (make drop-check-reg-port-reset). The bench reads ID to
# confirm the revision it was built from.
REG_PORT_RESET_DIR      = $(CHECKS_DIR)/reg_port_reset
REG_PORT_RESET_BENCH   := checks/reg_port_reset_tb.sv
REG_PORT_RESET_SOURCES := $(tropicbird_idx_RTL) rtl/fakeram_256x128_model.sv tb/cell_models.sv
REG_PORT_RESET_TESTS   := held first lowered
REG_PORT_RESET_JOBS    ?= 2

REG_PORT_RESET_RUNS    := $(REG_PORT_RESET_TESTS) \
    $(foreach ratio,ratio1 ratio15,$(addsuffix -$(ratio),$(REG_PORT_RESET_TESTS)))

# Test and clock periods (ps) of run $(1) into the shell's test, clk and cfg.
# A run named TEST-ratio1 or TEST-ratio15 slows one clock so that a cfg_clk
# period spans 1 clk period (clk at cfg_clk's 5 ns) or 15 (cfg_clk at 15 clk
# periods), the ends of the specification's range.
reg_port_reset_split = test=$$(echo $(1) | sed 's/-.*//'); \
    case $(1) in \
        *-ratio1) clk=5000; cfg=5000;; \
        *-ratio15) clk=1176; cfg=17640;; \
        *) clk=1176; cfg=5000;; \
    esac

# Sources with the planted copies under $(1) in place of their originals
reg_port_reset_sources = $$(for file in $(REG_PORT_RESET_SOURCES); do \
        if [ -f $(1)/$$file ]; then echo $(1)/$$file; else echo $$file; fi; \
    done)

# One run: $(1) run, $(2) sources, $(3) log. The run's status goes beside the log.
reg_port_reset_run = status=0; $(call reg_port_reset_split,$(1)); \
    $(call simulate,reg_port_reset_tb,$(2) $(REG_PORT_RESET_BENCH) +test=$$test \
        +clk_period_ps=$$clk +cfg_period_ps=$$cfg +revision=$(REVISION),$(3)) || status=$$?; \
    echo $$status > $(3).status

reg_port_reset_log = $(REG_PORT_RESET_DIR)/$(1).log

.PHONY: check-reg-port-reset check-reg-port-reset-faults

check-reg-port-reset: SIM_RUN_THREADS := 1
check-reg-port-reset:
	@mkdir -p $(REG_PORT_RESET_DIR)
	@rm -f $(REG_PORT_RESET_DIR)/*.log $(REG_PORT_RESET_DIR)/*.status
	@running=0; \
	for run in $(REG_PORT_RESET_RUNS); do \
	    ( $(call reg_port_reset_run,$$run,$(REG_PORT_RESET_SOURCES),$(call reg_port_reset_log,$$run)) ) & \
	    running=$$((running + 1)); \
	    if [ $$running -ge $(REG_PORT_RESET_JOBS) ]; then wait -n || true; running=$$((running - 1)); fi; \
	done; \
	wait
	@failed=0; \
	for run in $(REG_PORT_RESET_RUNS); do \
	    log=$(call reg_port_reset_log,$$run); \
	    status=$$(cat $$log.status 2>/dev/null || echo none); \
	    $(call reg_port_reset_split,$$run); \
	    pass="reg port reset PASS: $$test on the $(REVISION) revision, clk $$clk ps, cfg_clk $$cfg ps,"; \
	    if [ "$$status" = 0 ] && grep -q "^$$pass" $$log && ! grep -q 'reg port reset miss' $$log; then \
	        echo "pass  $$run on the $(REVISION) revision"; \
	        grep -E '^(held through|raised in the first|lowered in the reset)' $$log | grep -v ': 0 cases' | sed 's/^/      /'; \
	    else \
	        echo "FAIL  $$run on the $(REVISION) revision (status $$status)"; \
	        grep -m 1 'reg port reset miss' $$log || tail -n 3 $$log; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed

# Each patch in tests/cases/reg_port_reset plants one fault in a copy of the
# RTL. Its header names a run and a message, and that run must fail with the
# message. A fault that hangs the port must be ended by the bench's own
# bound, so a time-out of the simulator counts against it.
REG_PORT_RESET_FAULTS := $(sort $(wildcard tests/cases/reg_port_reset/*.patch))

check-reg-port-reset-faults: SIM_RUN_THREADS := 1
check-reg-port-reset-faults:
	@test -n "$(REG_PORT_RESET_FAULTS)" || { echo "FAIL  tests/cases/reg_port_reset holds no patch"; exit 1; }
	@mkdir -p $(REG_PORT_RESET_DIR)/faults
	@running=0; \
	for fault in $(REG_PORT_RESET_FAULTS); do \
	    name=$$(basename $$fault .patch); \
	    copy=$(REG_PORT_RESET_DIR)/faults/$$name; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/; \
	    if ! patch -d $$copy -p1 --forward --batch --fuzz=0 --quiet < $$fault; then \
	        echo "patch does not apply" > $$copy/run.log; echo none > $$copy/run.log.status; continue; \
	    fi; \
	    run=$$(sed -n 's/^run: //p' $$fault); \
	    ( $(call reg_port_reset_run,$$run,$(call reg_port_reset_sources,$$copy),$$copy/run.log) ) & \
	    running=$$((running + 1)); \
	    if [ $$running -ge $(REG_PORT_RESET_JOBS) ]; then wait -n || true; running=$$((running - 1)); fi; \
	done; \
	wait
	@failed=0; \
	for fault in $(REG_PORT_RESET_FAULTS); do \
	    name=$$(basename $$fault .patch); \
	    log=$(REG_PORT_RESET_DIR)/faults/$$name/run.log; \
	    run=$$(sed -n 's/^run: //p' $$fault); \
	    expect=$$(sed -n 's/^expect: //p' $$fault); \
	    status=$$(cat $$log.status 2>/dev/null || echo none); \
	    if [ -n "$$expect" ] && [ "$$status" = 1 ] && grep -q "reg port reset miss, $$expect:" $$log; then \
	        echo "pass  $$name: $$run failed with '$$(grep -m 1 -o "reg port reset miss, $$expect:.*" $$log | cut -c1-150)'"; \
	    else \
	        echo "FAIL  $$name: $$run did not fail with '$$expect' (status $$status)"; tail -n 3 $$log; failed=1; \
	    fi; \
	done; \
	exit $$failed
