# Simulator command lines for the project's own checks

SIM_TOOL    ?= poppy
SIM_SEED    ?= 1
SIM_TIMEOUT ?= 600

# Four-state run of one bench: $(1) bench module, $(2) sources and plusargs, $(3) log.
# Sources without a time unit take the benches' 1 ps. SIM_RUN_THREADS, when
# set, caps the threads of each run, so that runs side by side keep to a share.
SIM_RUN_THREADS ?=
simulate = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --top $(1) --seed $(SIM_SEED) \
    $(if $(SIM_RUN_THREADS),--threads $(SIM_RUN_THREADS) --build-threads $(SIM_RUN_THREADS)) --timescale 1ps/1ps $(2) > $(3) 2>&1

# Start state of the design under test in one run: x leaves it unknown, and 1
# or random:SEED starts it in two states. $(1) start, $(2) module; a shell
# variable may stand for either.
sim_start = $$(test "$(1)" = x || echo "--two-state=$(1) --two-state-module $(2)")

# Gate-level run of a routed netlist, on at most SIM_THREADS threads:
# $(1) bench module, $(2) sources and plusargs, $(3) log
SIM_THREADS ?= 4
simulate_netlist = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --top $(1) --seed $(SIM_SEED) \
    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ps/1ps $(2) > $(3) 2>&1
