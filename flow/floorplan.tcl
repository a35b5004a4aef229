# Floorplan: outline, macros, rows, taps and pins
source flow/load.tcl

read_verilog $build/synth.v
link_design $design
read_sdc constraints/$design.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap {value grid} { expr {round($value / $grid) * $grid} }

# Netlist census
set cell_area 0.0
set counts [dict create cells 0 flops 0 slvt 0]
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict lappend macros $name [$inst getName]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    dict incr counts cells
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[$master isSequential]} { dict incr counts flops }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set skip 0
        foreach pattern $scan_skip { if {[string match $pattern [$inst getName]]} { set skip 1 } }
        if {!$skip} {
            set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
            set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
        }
    }
}
set tap_area [master_area [$db findMaster $tap_cell]]

# Outline
if {$outline eq "square"} {
    # Utilization is standard-cell area, taps included, over the core area
    # outside the SRAMs. Taps are estimated from the rows, with four endcaps
    # more on each row that the SRAMs cut.
    set sram [$db findMaster $sram_master]
    set sram_width [expr {double([$sram getWidth]) / $dbu}]
    set sram_height [expr {double([$sram getHeight]) / $dbu}]
    set sram_area [expr {[llength [dict get $macros $sram_master]] * [master_area $sram]}]
    if {$side eq ""} {
        set side 100.0
        for {set pass 0} {$pass < 4} {incr pass} {
            set core [expr {$side - 2 * $core_margin}]
            set taps [expr {$core / $row_height * (ceil($core / $tap_distance) + 2) + 4 * $sram_height / $row_height}]
            set needed [expr {($cell_area + $scan_growth + $taps * $tap_area) / $utilization + $sram_area}]
            set side [snap_up [expr {sqrt($needed) + 2 * $core_margin}] $row_height]
        }
        puts "side computed from the netlist: $side um"
    }
    set die_width $side
    set die_height $side
} else {
    # Partitions in two rows of four, the spine between the rows. Columns
    # stand on a grid that the partitions' pins and sites share, so that each
    # copy's pins lie on the top's tracks.
    set partition [$db findMaster $partition_master]
    set part_width [expr {double([$partition getWidth]) / $dbu}]
    set part_height [expr {double([$partition getHeight]) / $dbu}]
    set columns {}
    for {set column 0} {$column < $partition_columns} {incr column} {
        lappend columns [snap [expr {$edge_space + $column * ($part_width + $channel)}] $macro_grid]
    }
    set die_width [snap_up [expr {[lindex $columns end] + $part_width + $edge_space}] $macro_grid]
    set die_height [snap_up [expr {$die_width / $aspect}] $row_height]
    set bottom_row [snap_up $edge_space $row_height]
    set top_row [expr {floor(($die_height - $edge_space - $part_height) / $row_height) * $row_height}]
    set spine_low [expr {$bottom_row + $part_height}]
    set spine_high $top_row
    puts [format "die %.3f x %.3f um, spine %.2f um high" $die_width $die_height [expr {$spine_high - $spine_low}]]
}
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$core_margin $core_margin $core_right $core_top" -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAMs
# Each pair stands on the south edge of the core, the west one mirrored, so
# that both pin edges face the channel between them. Slots run west to east.
if {$outline eq "square"} {
    set site_width 0.054
    set pair_step [snap_up [expr {$sram_width + $sram_channel}] $site_width]
    set east_pair [expr {floor(($core_right - $sram_width - $pair_step - $core_margin) / $site_width) * $site_width + $core_margin}]
    set slots [list \
        [list $core_margin MY] \
        [list [expr {$core_margin + $pair_step}] R0] \
        [list $east_pair MY] \
        [list [expr {$core_right - $sram_width}] R0]]
    foreach name [lsort [dict get $macros $sram_master]] slot $slots {
        lassign $slot x orient
        place_macro -macro_name $name -location [list $x $core_margin] -orientation $orient
    }
}

# Partitions
# The bottom row stands as drawn, pins north; the top row is mirrored about
# the x axis, pins south, so that every partition faces the spine. Rows
# outside the spine are removed: the channels carry wires only.
if {$outline eq "rows"} {
    foreach name $partition_order(bottom) x $columns {
        place_macro -macro_name $name -location [list $x $bottom_row] -orientation R0
    }
    foreach name $partition_order(top) x $columns {
        place_macro -macro_name $name -location [list $x $top_row] -orientation MX
    }
    foreach row [$block getRows] {
        set y [expr {double([[$row getBBox] yMin]) / $dbu}]
        if {$y < $spine_low + $macro_halo - 1e-6 || $y + $row_height > $spine_high - $macro_halo + 1e-6} {
            odb::dbRow_destroy $row
        }
    }
}

# Taps, with the rows cut around the macros' halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Each group lies on one edge and layer at a fixed pitch, listed in rising
# coordinate, with its anchor pin at the given place along the edge.
proc pin_bits {entry} {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus from to]} {
        set step [expr {$to >= $from ? 1 : -1}]
        set bits {}
        for {set i $from} {$i != $to + $step} {incr i $step} { lappend bits "$bus\[$i\]" }
        return $bits
    }
    return [list $entry]
}
set track_offset(M3) 0.009
set track_pitch(M3) 0.036
set track_offset(M4) 0.012
set track_pitch(M4) 0.048
set track_offset(M5) 0.012
set track_pitch(M5) 0.048
set track_offset(M6) 0.016
set track_pitch(M6) 0.064
set track_offset(M7) 0.016
set track_pitch(M7) 0.064
set pin_width(M3) 0.018
set pin_width(M4) 0.024
set pin_width(M5) 0.024
set pin_width(M6) 0.032
set pin_width(M7) 0.032
set pin_depth 0.4
foreach group $pin_groups {
    lassign $group edge layer pitch anchor place order
    set along_x [expr {$edge in {north south}}]
    set length [expr {$along_x ? $die_width : $die_height}]
    set bits {}
    foreach entry $order { lappend bits {*}[pin_bits $entry] }
    set index [lsearch -exact $bits $anchor]
    if {$place eq "centre"} { set place [expr {$length / 2}] }
    if {$place eq "spine"} { set place [expr {($spine_low + $spine_high) / 2}] }
    set centre [expr {$track_offset($layer) + round(($place - $track_offset($layer)) / $track_pitch($layer)) * $track_pitch($layer)}]
    set first [expr {$centre - $index * $pitch}]
    set last [expr {$first + ([llength $bits] - 1) * $pitch}]
    if {$first < 1.0 || $last > $length - 1.0} {
        error "$edge $layer pins span [format %.2f $first] to [format %.2f $last] um, past the edge"
    }
    puts [format "%s %s pins: %d from %.3f to %.3f um" $edge $layer [llength $bits] $first $last]
    set size [expr {$along_x ? [list $pin_width($layer) $pin_depth] : [list $pin_depth $pin_width($layer)]}]
    set across [dict get [list north [expr {$die_height - $pin_depth / 2}] south [expr {$pin_depth / 2}] \
        east [expr {$die_width - $pin_depth / 2}] west [expr {$pin_depth / 2}]] $edge]
    set along $first
    foreach bit $bits {
        if {[$block findBTerm $bit] eq "NULL"} { error "no port $bit" }
        set location [expr {$along_x ? [list $along $across] : [list $across $along]}]
        place_pin -pin_name $bit -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set along [expr {$along + $pitch}]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no place on an edge" }
}

# Report
# Utilization counts standard cells and taps over the core outside the SRAMs
# in a partition, and over the spine's rows in the top.
set tap_count 0
foreach inst [$block getInsts] { if {[[$inst getMaster] getName] eq $tap_cell} { incr tap_count } }
if {$outline eq "square"} {
    set row_area [expr {($core_right - $core_margin) * ($core_top - $core_margin) - $sram_area}]
} else {
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
}
set plan_area [expr {$cell_area + $scan_growth + $tap_count * $tap_area}]
set report [open $reports/floorplan.txt w]
puts $report [format "die                       %.3f x %.3f um" $die_width $die_height]
puts $report [format "cells                     %d" [dict get $counts cells]]
puts $report [format "flops                     %d" [dict get $counts flops]]
puts $report [format "SLVT share                %.1f%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $report [format "cell area                 %.1f um2" $cell_area]
puts $report [format "scan allowance            %.1f um2" $scan_growth]
puts $report [format "taps                      %d, %.1f um2" $tap_count [expr {$tap_count * $tap_area}]]
dict for {master names} $macros { puts $report [format "macros                    %d %s" [llength $names] $master] }
puts $report [format "area for cells            %.1f um2" $row_area]
puts $report [format "utilization               %.1f%%" [expr {100.0 * $plan_area / $row_area}]]
close $report
puts [exec cat $reports/floorplan.txt]

write_db $build/floorplan.odb
write_def $build/floorplan.def
