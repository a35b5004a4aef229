# idx_partition constraints (times in ps, loads in fF)
# SIGNOFF_MODE selects func or shift. The flow leaves it unset: func clocks
# with scan_en free, so that the shift paths get hold repair too.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set drivers [expr {[info exists ::env(SDC_DRIVERS)] ? $::env(SDC_DRIVERS) : 1}]

# clk
set period [expr {$mode eq "shift" ? 10000.0 : 1176.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode
if {$mode eq "func"} {
    # Functional mode: no scan shift, no test bypass
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "flow"} {
    # Flow: functional, with the scan enable free
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: chains shift at the test clock
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Boundary
# The timing views are written without driving cells, which would be counted
# into every arc.
set inputs [get_ports {rst_in part_id* scan_en test_mode scan_in*
                       cmd_valid cmd_kind cmd_index* cmd_data* cmd_seq
                       key_valid key_data*
                       thr_valid thr_seq thr_score*
                       drain_credit
                       preg_valid preg_write preg_addr* preg_wdata*}]
set outputs [get_ports {scan_out* cmd_credit
                        fetch_valid fetch_block* fetch_beat*
                        root_valid root_seq root_score*
                        query_done drain_valid drain_end drain_score* drain_block*
                        preg_rvalid preg_rdata*}]
if {$drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
}
set_load 5 $outputs

# Port budgets, all on clk
# Every port is a flop beside its pin, and the top drives or captures it with
# a flop in the spine, so each crossing is one flop-to-flop cycle. Each side
# gets 40% of the period for its flop and the wire across the spine and
# channel (at 850 MHz, 470 ps: about 60 ps clock-to-output and up to 120 um of
# buffered wire), which leaves the uncertainty and the far side's setup in
# the remaining 20%. The earliest input is the spine flop's fastest
# clock-to-output, about 20 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
