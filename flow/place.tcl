# Placement: global placement, scan chains, repair, detailed placement
source flow/load.tcl
read_db $build/scan_swap.odb
read_sdc constraints/$design.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]

# Regions: each group of cells must stay inside its box
set dbu [$block getDbUnitsPerMicron]
foreach entry $place_regions {
    lassign $entry name box patterns
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "region $name: $members cells"
}

global_placement -timing_driven -density $place_density

# Scan chains by location
# Each clock's flops are cut into vertical stripes of equal count, one a
# chain, and each stripe is walked in columns, down and up in turn, so that a
# chain starts and ends near the pin edge. SDFH has only QN, so each flop
# inverts the shifted bit: a chain of odd length gets an inverter before its
# scan_out, and a flush then comes out as it went in.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set input NULL
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set input [[$pin getInst] findITerm CLK]
            if {$input eq "NULL"} { set input [[$pin getInst] findITerm A] }
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "no clock port drives [[$iterm getInst] getName]"
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend domains [clock_port [$inst findITerm CLK]] [list $inst $x $y]
    }
}
set report [open $reports/scan_chains.txt w]
dict for {clock chains} $scan_chains {
    set flops [lsort -integer -index 1 [dict get $domains $clock]]
    set per_chain [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
    set first 0
    foreach chain $chains {
        set stripe [lrange $flops $first [expr {$first + $per_chain - 1}]]
        incr first $per_chain
        set per_column [expr {int(ceil(double([llength $stripe]) / $scan_columns))}]
        set order {}
        for {set column 0} {$column < $scan_columns} {incr column} {
            set cells [lrange $stripe [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
            set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
            lappend order {*}[lsort -integer $direction -index 2 $cells]
        }
        # A chain that would start in a placement region is walked the other
        # way, so that scan_in meets a flop of the balanced clock tree.
        if {[[lindex $order 0 0] getGroup] ne "NULL"} { set order [lreverse $order] }

        set shift_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$shift_net eq "NULL"} {
            set shift_net [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $shift_net
        }
        foreach entry $order {
            set flop [lindex $entry 0]
            [$flop findITerm SI] connect $shift_net
            set output [$flop findITerm QN]
            set shift_net [$output getNet]
            if {$shift_net eq "NULL"} {
                set shift_net [odb::dbNet_create $block "[$flop getName]_scan"]
                $output connect $shift_net
            }
        }

        # The RTL ties scan_out low: the tie and the buffers behind it go
        # once they drive nothing
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        if {$tied ne "NULL"} {
            $port disconnect
            while {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
                set driver [[lindex [$tied getITerms] 0] getInst]
                set input [$driver findITerm A]
                set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $tied
                set tied $next
            }
        }
        if {[llength $order] % 2} {
            set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] "scan_out_inverter_$chain"]
            [$inverter findITerm A] connect $shift_net
            set shift_net [odb::dbNet_create $block "scan_out_inverted_$chain"]
            [$inverter findITerm Y] connect $shift_net
            $inverter setLocation [lindex $order end 1] [lindex $order end 2]
            $inverter setPlacementStatus PLACED
        }
        $port connect $shift_net
        puts $report "chain $chain on $clock: [llength $order] flops[expr {[llength $order] % 2 ? ", inverter at the end" : ""}]"
    }
}
close $report
global_connect

# Repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
report_design_area > $reports/place_area.txt

# Utilization counts standard cells and taps over the core outside the SRAMs
# in a partition, and over the spine's rows in the top.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set free_area [expr {$free_area - $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$outline eq "rows"} {
    set free_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set free_area [expr {$free_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
}
set summary [open $reports/place.txt w]
puts $summary [format "setup WNS                 %.1f ps" [worst_slack -max]]
puts $summary [format "setup TNS                 %.1f ps" [total_negative_slack -max]]
puts $summary [format "cells                     %d" $cells]
puts $summary [format "cell area                 %.1f um2" $cell_area]
puts $summary [format "utilization               %.1f%%" [expr {100 * $cell_area / $free_area}]]
close $summary
puts [exec cat $reports/place.txt]

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
