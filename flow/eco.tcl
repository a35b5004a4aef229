# Hold ECO on the routed layout, timed on sign-off's own extraction
set ::env(CORNERS) {SS FF}
source flow/load.tcl
source flow/hold_cells.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
foreach scene {ss ff} { read_spef -corner $scene $build/route.spef }

# Port capture registers
# The registers behind the input ports, through their buffers, take the port
# margin as extra hold uncertainty, and no other register does.
set block [ord::get_db_block]
set port_registers [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in [list $clock_port scan_en test_mode]} continue
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                dict set port_registers [$inst getName] 1
            } elseif {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL" && [llength [$inst getITerms]] <= 4} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
}
if {$eco_port_hold_margin > 0 && [dict size $port_registers]} {
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $eco_port_hold_margin}] \
        [get_pins [lmap name [dict keys $port_registers] { string cat $name /CLK }]]
}

set summary [open $reports/eco.txt w]
puts $summary [format "before: setup WNS          %.1f ps" [worst_slack -max]]
puts $summary [format "before: hold WNS ss        %.1f ps" [worst_slack -min -corner ss]]
puts $summary [format "before: hold WNS ff        %.1f ps" [worst_slack -min -corner ff]]
puts $summary [format "before: hold TNS           %.1f ps" [total_negative_slack -min]]
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $reports/eco_hold_before.txt

# Repair
# New cells are placed into the gaps and only the nets that they touch are
# routed again.
global_route -start_incremental
unset_dont_use $hold_delay_cells
repair_timing -hold -setup_margin $setup_margin -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells

# Nets behind a port under case analysis carry no slew in the flow's timer,
# but sign-off still holds them to the slew limit. A level names such ports
# in eco_free_ports, and their nets are repaired here with the port free.
if {[info exists eco_free_ports]} {
    set free [get_ports $eco_free_ports]
    unset_case_analysis $free
    repair_design
    set_case_analysis 0 $free
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations [regexp -all -line {^\s*violation type} [exec cat $reports/eco_drc.rpt]]
puts $summary [format "router violations         %d" $violations]

report_hold_cells $reports/hold_cells_eco.txt
puts $summary [exec cat $reports/hold_cells_eco.txt]
close $summary
puts [exec cat $reports/eco.txt]

write_db $build/eco.odb
write_def $build/eco.def
