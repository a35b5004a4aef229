# tropicbird_idx constraints (times in ps, loads in fF)
# SIGNOFF_MODE selects func or shift. The flow leaves it unset: func clocks
# with scan_en free, so that the shift paths get hold repair too.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set drivers [expr {[info exists ::env(SDC_DRIVERS)] ? $::env(SDC_DRIVERS) : 1}]
set shift [expr {$mode eq "shift"}]

# clk
set clk_period [expr {$shift ? 10000.0 : 1176.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# cfg_clk
set cfg_period [expr {$shift ? 10000.0 : 5000.0}]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Crossings between clk and cfg_clk
# The clocks are asynchronous. Every crossing enters a two-flop synchronizer,
# or is read data that stays stable while the synchronized acknowledge is
# high, so each keeps a bound of one clk period and no hold check.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold across asynchronous clocks has no meaning; the bounds above remain
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Resets
# rst_n and cfg_rst_n are asserted asynchronously. They reach the reset
# synchronizers of both domains and, through the synchronizers' bypass and
# clear, the gating of the valid, ready and acknowledge outputs. Each keeps a
# bound of its own domain's period, which leaves a gated output the same time
# after its output budget as a registered one.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n]
# Asynchronous assertion has no hold requirement; the bounds above remain
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
# The clk synchronizer's release reaches proj_ready, mem_req_valid,
# mem_key_ready and res_valid through their reset gates but never changes
# them. Each gate's other input is a flop that the synchronous reset holds at
# 0, and that reset is released by rst_q two clk edges after the synchronizer,
# so no gate sees both inputs rise on one edge. An assertion in the four-state
# testbench runs checks this at every release. Assertion comes from rst_n
# through the synchronizer's clear and keeps the bound above.
set_false_path -from [get_cells u_clk_reset.stage2_q*] -to [get_ports {proj_ready mem_req_valid mem_key_ready res_valid}]

# Test mode
if {$mode eq "func"} {
    # Functional mode: no scan shift, no reset bypass
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "flow"} {
    # Flow: functional, with the scan enable free
    set_case_analysis 0 [get_ports test_mode]
} elseif {$shift} {
    # Shift mode: chains shift at the test clock, resets come from the pins
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Boundary
# The timing views are written without driving cells, which would be counted
# into every arc.
if {$drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk cfg_clk}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

# Port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_cfg [at_mean_arrival cfg_clk]

# The layout's hold ECO counts from the register that sign-off's timer
# picks, which it is given in the file named by PORT_REFERENCE.
if {[info exists ::env(PORT_REFERENCE)]} {
    source $::env(PORT_REFERENCE)
}
foreach {name clock} {on_clk clk on_cfg cfg_clk} {
    if {[info exists ::port_reference($clock)]} {
        set $name [list -clock $clock -reference_pin [get_pins $::port_reference($clock)]]
    }
}

set projection_in [get_ports {proj_valid proj_kind proj_index* proj_data*}]
set projection_out [get_ports proj_ready]
set fabric_in [get_ports {mem_req_ready mem_key_valid mem_key_data*}]
set fabric_out [get_ports {mem_req_valid mem_req_block* mem_req_beat* mem_key_ready}]
set attention_in [get_ports res_ready]
set attention_out [get_ports {res_valid res_data* res_last}]
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]

# Scan chains 0 to 35 shift on clk, chain 36 on cfg_clk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set test_clk_in [get_ports [concat scan_en test_mode $clk_scan_in]]
set test_clk_out [get_ports $clk_scan_out]
set test_cfg_in [get_ports {scan_in[36]}]
set test_cfg_out [get_ports {scan_out[36]}]

if {$shift} {
    # Every port is read or driven by the tester at half the test period. The
    # projection ports count from the clk pin, as in func.
    set at_pin [list -clock clk]
    foreach {ports clock} [list \
        $projection_in $at_pin \
        [concat $fabric_in $attention_in $test_clk_in] $on_clk \
        [concat $register_in $test_cfg_in] $on_cfg] {
        set_input_delay {*}$clock -max 5000 $ports
        set_input_delay {*}$clock -min 0 $ports
    }
    foreach {ports clock} [list \
        $projection_out $at_pin \
        [concat $fabric_out $attention_out $test_clk_out] $on_clk \
        [concat $register_out $test_cfg_out] $on_cfg] {
        set_output_delay {*}$clock -max 5000 $ports
        set_output_delay {*}$clock -min 0 $ports
    }
} else {
    # Projection: the neighbour's data arrives 765 ps into the cycle and it
    # uses proj_ready in the same cycle. Both count from the clock edge at
    # the clk pin, so the early branch's insertion delay is part of the budget.
    set_input_delay -clock clk -max 765 $projection_in
    set_input_delay -clock clk -min 0 $projection_in
    set_output_delay -clock clk -max 765 $projection_out
    set_output_delay -clock clk -min 0 $projection_out

    # Memory fabric
    set_input_delay {*}$on_clk -max 530 $fabric_in
    set_input_delay {*}$on_clk -min 0 $fabric_in
    set_output_delay {*}$on_clk -max 470 $fabric_out
    set_output_delay {*}$on_clk -min 0 $fabric_out

    # Sparse attention
    set_input_delay {*}$on_clk -max 530 $attention_in
    set_input_delay {*}$on_clk -min 0 $attention_in
    set_output_delay {*}$on_clk -max 470 $attention_out
    set_output_delay {*}$on_clk -min 0 $attention_out

    # Register port on cfg_clk
    set_input_delay {*}$on_cfg -max 2250 $register_in
    set_input_delay {*}$on_cfg -min 0 $register_in
    set_output_delay {*}$on_cfg -max 2250 $register_out
    set_output_delay {*}$on_cfg -min 0 $register_out

    # Scan ports idle in functional mode; they get the spine's 40% budget
    set_input_delay {*}$on_clk -max 470 $test_clk_in
    set_input_delay {*}$on_clk -min 0 $test_clk_in
    set_input_delay {*}$on_cfg -max 470 $test_cfg_in
    set_input_delay {*}$on_cfg -min 0 $test_cfg_in
    set_output_delay {*}$on_clk -max 470 $test_clk_out
    set_output_delay {*}$on_clk -min 0 $test_clk_out
    set_output_delay {*}$on_cfg -max 470 $test_cfg_out
    set_output_delay {*}$on_cfg -min 0 $test_cfg_out
}

if {$mode eq "func"} {
    # scan_in is held at 0 in func. A scan input reaches only the SI pin of
    # the first flop of its chain, in the top or in a partition, and with
    # scan_en at 0 no SI pin changes a register. The equivalence proofs of
    # both levels show it: each netlist, with scan_en at 0 and scan_in free,
    # equals its RTL, in which the top only passes scan_in to the partitions
    # and the partition never reads it. Without this the partition's timing
    # view would hold these paths to its SI checks of shift, and a false
    # path would leave those pins unconstrained.
    set_case_analysis 0 [get_ports scan_in*]
}

if {$mode eq "flow"} {
    # The flow leaves scan_en free so that the shift paths get hold repair.
    # Its setup at the functional clock means nothing, because it is held at
    # 0 in func and changes only at the test clock in shift.
    set_false_path -setup -from [get_ports {scan_en scan_in*}]
}
