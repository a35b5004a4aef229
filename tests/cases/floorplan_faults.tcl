# Writes a copy of a placed partition or top with one fault for each group of
# floorplan and scan targets. The floorplan check must fail on every one.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(GOOD_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc move_pin {name layer x1 y1 x2 y2} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
}

proc mirror {inst orient} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
}

# First scan input that a chain's port reaches through buffers
proc first_scan_input {port} {
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || [string match {scan_in\[*} $pin]} { return $iterm }
            if {[$iterm isInputSignal]} {
                set output [[$iterm getInst] findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    error "$port reaches no scan input"
}

proc blocks_by_position {} {
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks [list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
        }
    }
    lsort -integer -index 1 $blocks
}

proc add_wire {name layer x1 x2 y} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
    $encoder addPoint $x1 $y
    $encoder addPoint $x2 $y
    $encoder end
}

switch -- [$block getName] {
    idx_partition {
        # Clock pin on the west edge, on M4
        move_pin clk M4 [$die xMin] $middle_y [expr {[$die xMin] + 400}] [expr {$middle_y + 24}]

        # Second SRAM mirrored like its partner, so the first pair no longer faces
        set second [lindex [blocks_by_position] 1 0]
        mirror $second MY

        # A tap cell inside that SRAM's halo
        foreach inst [$block getInsts] {
            if {[string match TAPCELL* [[$inst getMaster] getName]]} {
                set tap $inst
                break
            }
        }
        $tap setPlacementStatus PLACED
        $tap setLocation [expr {[[$second getBBox] xMax] + 100}] [expr {[[$second getBBox] yMin] + 2700}]

        # Chain 2 cut at its first flop
        [first_scan_input {scan_in[2]}] disconnect

        # A signal wire on M7
        add_wire cmd_valid M7 [expr {[$die xMax] / 4}] $middle_x $middle_y
    }
    tropicbird_idx {
        # First partition of the top row placed unmirrored, pins away from the spine
        set partitions [blocks_by_position]
        set upper [lindex [lsort -integer -decreasing -index 2 $partitions] 0 0]
        mirror $upper R0

        # Last partition of the bottom row moved 5 um east, widening its channel
        set lower [lindex [lsort -integer -index 2 $partitions] 0 0]
        foreach entry $partitions {
            if {[lindex $entry 2] == [[$lower getBBox] yMin]} { set lower [lindex $entry 0] }
        }
        $lower setPlacementStatus PLACED
        $lower setLocation [expr {[[$lower getBBox] xMin] + 5000}] [[$lower getBBox] yMin]

        # res_valid on the north edge
        move_pin res_valid M5 $middle_x [expr {[$die yMax] - 400}] [expr {$middle_x + 24}] [$die yMax]

        # First flop of the cfg_clk chain clocked by clk
        set flop [[first_scan_input {scan_in[36]}] getInst]
        set clock [$flop findITerm CLK]
        $clock disconnect
        $clock connect [[$block findBTerm clk] getNet]

        # A signal wire on M8
        add_wire res_ready M8 [expr {[$die xMax] / 4}] $middle_x $middle_y
    }
}

write_def $::env(BAD_DEF)
