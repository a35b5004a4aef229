# Floorplan and scan targets of a placed partition or top, from its DEF

set failures 0
proc result {item ok message} {
    if {$ok} {
        puts [format "pass  %-22s %s" $item $message]
    } else {
        puts [format "FAIL  %-22s %s" $item $message]
        incr ::failures
    }
}

proc many {count noun} { expr {$count == 1 ? "1 $noun" : "$count ${noun}s"} }
proc um {value} { expr {double($value) / $::dbu} }
proc first {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} { lappend shown "and [expr {[llength $items] - 5}] more" }
    join $shown ", "
}

proc setting {name} {
    if {![$::settings eval [list info exists $name]]} { error "the flow settings set no $name" }
    $::settings eval [list set $name]
}

proc level_of {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} { error "no layer $layer_name in the technology" }
    $layer getRoutingLevel
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# Cell classes
proc is_flop {master} { regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName] }
proc is_buffer_or_inverter {master} { regexp {^(BUF|HB|INV|CKINV)} [$master getName] }
proc is_clock_gate {master} { regexp {^ICG} [$master getName] }
proc is_filler {master} {
    expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}
}

proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} { lappend iterms $iterm }
    }
    return $iterms
}

proc output_net {inst pins} {
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# Edge of an outline that a box touches
proc touched_edge {outline x1 y1 x2 y2} {
    set edges {}
    if {$y2 == [$outline yMax]} { lappend edges north }
    if {$y1 == [$outline yMin]} { lappend edges south }
    if {$x1 == [$outline xMin]} { lappend edges west }
    if {$x2 == [$outline xMax]} { lappend edges east }
    if {[llength $edges] == 1} { return [lindex $edges 0] }
    if {[llength $edges] == 0} { return inside }
    return corner
}

proc pin_edge {inst} {
    set x1 {}
    foreach iterm [signal_iterms $inst] {
        set box [$iterm getBBox]
        if {$x1 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        } else {
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
    }
    if {$x1 eq ""} { return none }
    touched_edge [$inst getBBox] $x1 $y1 $x2 $y2
}

# Pins
proc bterm_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} continue
        foreach box [$bpin getBoxes] { lappend shapes $box }
    }
    return $shapes
}

proc check_pins {side_rule allowed_layers} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set top_level [level_of $::max_signal_layer]
    set wrong_side {}
    set wrong_layer {}
    set unplaced {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr count
        set name [$bterm getName]
        set shapes [bterm_shapes $bterm]
        if {![llength $shapes]} {
            lappend unplaced $name
            continue
        }
        set expected [{*}$side_rule $name]
        foreach box $shapes {
            set side [touched_edge $die [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$side ne $expected} { lappend wrong_side "$name on $side, not $expected" }
            set layer [[$box getTechLayer] getName]
            if {($allowed_layers ne "" && $layer ni $allowed_layers) || [level_of $layer] > $top_level} {
                lappend wrong_layer "$name on $layer"
            }
        }
    }
    result "pins placed" [expr {![llength $unplaced]}] \
        [expr {[llength $unplaced] ? "[llength $unplaced] of $count unplaced: [first $unplaced]" : "$count signal pins"}]
    result "pin sides" [expr {![llength $wrong_side]}] \
        [expr {[llength $wrong_side] ? "[many [llength $wrong_side] pin]: [first $wrong_side]" : "every pin on its edge"}]
    set layers [expr {$allowed_layers eq "" ? "M1 to $::max_signal_layer" : [join $allowed_layers " or "]}]
    result "pin layers" [expr {![llength $wrong_layer]}] \
        [expr {[llength $wrong_layer] ? "[many [llength $wrong_layer] pin]: [first $wrong_layer]" : "every pin on $layers"}]
}

# Routing layers of the settings and of any wires
proc check_layers {} {
    set top_level [level_of $::max_signal_layer]
    foreach name {signal_layers clock_layers} {
        set range [setting $name]
        if {![regexp {^(M\d+)-(M\d+)$} $range -> low high]} { error "cannot read $name ($range)" }
        result "setting $name" [expr {[level_of $high] <= $top_level}] "$range, at most $::max_signal_layer"
    }
    set pins [setting supply_pin_layer]
    result "setting supply pins" [expr {[level_of $pins] <= [level_of $::max_supply_layer]}] \
        "$pins, at most $::max_supply_layer"

    set block [ord::get_db_block]
    set decoder [odb::dbWireDecoder]
    set routed 0
    set high_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        set highest 0
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                              $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set highest [expr {max($highest, [[$decoder getLayer] getRoutingLevel])}]
            } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                set highest [expr {max($highest, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                set highest [expr {max($highest, [[[$decoder getVia] getTopLayer] getRoutingLevel])}]
            }
        }
        if {$highest > $top_level} { lappend high_nets "[$net getName] on M$highest" }
    }
    if {$routed} {
        result "signal routing" [expr {![llength $high_nets]}] \
            [expr {[llength $high_nets] ? "[many [llength $high_nets] net] above $::max_signal_layer: [first $high_nets]" : "$routed routed nets, none above $::max_signal_layer"}]
    } else {
        puts [format "      %-22s %s" "signal routing" "no routed nets in this DEF"]
    }

    set supply_level [level_of $::max_supply_layer]
    set high_supply {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layer [$via getTopLayer]
                } else {
                    set layer [$box getTechLayer]
                }
                if {[$layer getRoutingLevel] > $supply_level} { lappend high_supply "[$net getName] on [$layer getName]" }
            }
        }
    }
    result "supply routing" [expr {![llength $high_supply]}] \
        [expr {[llength $high_supply] ? "[many [llength $high_supply] shape] above $::max_supply_layer: [first [lsort -unique $high_supply]]" : "none above $::max_supply_layer"}]
}

# Scan chains
# A chain is walked from its scan_in port: each net is searched through
# buffers and inverters for the next scan input, which is a flop's SI or a
# partition's scan_in pin, until the net reaches the chain's scan_out port.
proc next_stops {net} {
    set stops {}
    set outputs {}
    set frontier [list $net]
    set seen [dict create]
    while {[llength $frontier]} {
        set frontier [lassign $frontier current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend outputs [$bterm getName] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock] && [regexp {^scan_in\[\d+\]$} $pin]} {
                lappend stops $iterm
            } elseif {$pin eq "SI" && [is_flop $master]} {
                lappend stops $iterm
            } elseif {[is_buffer_or_inverter $master]} {
                set next [output_net $inst {Y}]
                if {$next ne "NULL"} { lappend frontier $next }
            }
        }
    }
    list $stops $outputs
}

proc walk_chain {port_in port_out} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return [list {} "$port_in is not connected"] }
    set net [$bterm getNet]
    set elements {}
    set visited [dict create]
    while 1 {
        lassign [next_stops $net] stops outputs
        if {![llength $stops]} {
            if {$port_out in $outputs} { return [list $elements ""] }
            set last [expr {[llength $elements] ? [[lindex $elements end 0] getName] : $port_in}]
            return [list $elements "ends after $last without reaching $port_out"]
        }
        if {[llength $stops] > 1} {
            set names {}
            foreach stop $stops { lappend names "[[$stop getInst] getName]/[[$stop getMTerm] getName]" }
            return [list $elements "branches to [llength $stops] scan inputs: [first $names]"]
        }
        set iterm [lindex $stops 0]
        set inst [$iterm getInst]
        if {[dict exists $visited $inst]} { return [list $elements "loops at [$inst getName]"] }
        dict set visited $inst 1
        if {[[$inst getMaster] isBlock]} {
            regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> index
            lappend elements [list $inst $index]
            set net [output_net $inst [list "scan_out\[$index\]"]]
        } else {
            lappend elements [list $inst {}]
            set net [output_net $inst {QN Q}]
        }
        if {$net eq "NULL"} { return [list $elements "[$inst getName] has no shift output"] }
    }
}

# Clock root of a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return unclocked }
        if {[dict exists $::clock_roots $net]} { return [dict get $::clock_roots $net] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                dict set ::clock_roots $net [$bterm getName]
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return undriven }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_clock_gate $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer_or_inverter $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return "[$inst getName] ([$master getName])"
        }
    }
    return "too deep"
}

# Source of a scan enable pin and the number of inversions on the way, through
# the buffer and inverter tree that repair builds
proc enable_root {iterm} {
    set net [$iterm getNet]
    set path {}
    set root {undriven 0}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            set root {unconnected 0}
            break
        }
        if {[dict exists $::enable_roots $net]} {
            set root [dict get $::enable_roots $net]
            break
        }
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
        }
        if {$port ne ""} {
            set root [list $port 0]
            break
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $name]} {
            set inverting 0
        } elseif {[regexp {^(INV|CKINV)} $name]} {
            set inverting 1
        } else {
            set root [list [$inst getName] 0]
            break
        }
        lappend path [list $net $inverting]
        set net [[$inst findITerm A] getNet]
    }
    lassign $root source parity
    foreach step [lreverse $path] {
        lassign $step net inverting
        set parity [expr {$parity ^ $inverting}]
        dict set ::enable_roots $net [list $source $parity]
    }
    list $source $parity
}

# Chains that the flow stitches, by clock
proc check_chain_settings {expected} {
    set chains [setting scan_chains]
    set found {}
    foreach clock [lsort [dict keys $chains]] { lappend found $clock [lsort -integer [dict get $chains $clock]] }
    set wanted {}
    foreach clock [lsort [dict keys $expected]] { lappend wanted $clock [dict get $expected $clock] }
    set ok [expr {$found eq $wanted}]
    result "chain settings" $ok [expr {$ok ? "$found" : "$found, expected $wanted"}]
}

# Each chain comes as {index clock partition}, one of the last two empty
proc check_scan {chains} {
    set block [ord::get_db_block]
    set ::clock_roots [dict create]
    set ::enable_roots [dict create]
    set on_chain [dict create]
    set bad_enable {}

    foreach chain $chains {
        lassign $chain index expected_clock expected_partition
        lassign [walk_chain "scan_in\[$index\]" "scan_out\[$index\]"] elements problem
        set flops 0
        set clocks {}
        set partitions {}
        foreach element $elements {
            lassign $element inst pin_index
            if {[[$inst getMaster] isBlock]} {
                lappend partitions "[$inst getName] chain $pin_index"
                continue
            }
            incr flops
            dict set on_chain $inst 1
            set clock [clock_root [$inst findITerm CLK]]
            if {$clock ni $clocks} { lappend clocks $clock }
            set enable [$inst findITerm SE]
            set source [expr {$enable eq "NULL" ? {unconnected 0} : [enable_root $enable]}]
            if {$source ne {scan_en 0}} {
                lappend bad_enable "[$inst getName] from [lindex $source 0][expr {[lindex $source 1] ? " inverted" : ""}]"
            }
        }

        if {$problem ne ""} {
            result "scan chain $index" 0 $problem
            continue
        }
        if {$expected_partition ne ""} {
            set ok [expr {$flops == 0 && [llength $partitions] == 1 \
                && [string match *$expected_partition [lindex $partitions 0]]}]
            set through [expr {[llength $partitions] ? [join $partitions ", "] : "no partition"}]
            result "scan chain $index" $ok [expr {$ok ? "through $through" : \
                "through $through and [many $flops top flop], expected $expected_partition"}]
            continue
        }
        set ok [expr {$flops > 0 && [llength $partitions] == 0 && $clocks eq [list $expected_clock]}]
        set found "[many $flops flop] on [join $clocks " and "]"
        if {[llength $partitions]} { append found " and [many [llength $partitions] partition]" }
        result "scan chain $index" $ok [expr {$ok ? $found : "$found, expected $expected_clock alone"}]
    }

    # Every flop is on a chain but for the synchronizers, which the settings
    # name, and the reset synchronizers, the only flops with an asynchronous
    # reset. Latches have no scan twin and are never on a chain.
    set skip [setting scan_skip]
    set off_chain {}
    set skipped 0
    set asynchronous 0
    set latches 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_flop $master] || [dict exists $on_chain $inst]} continue
        if {[regexp {^(DFFASR|ASYNC_DFF)} [$master getName]]} {
            incr asynchronous
            continue
        }
        if {[regexp {^(DHL|DLL)} [$master getName]]} {
            incr latches
            continue
        }
        set name [$inst getName]
        set matched 0
        foreach pattern $skip { if {[string match $pattern $name]} { set matched 1 } }
        if {$matched} {
            incr skipped
        } else {
            lappend off_chain "$name ([$master getName])"
        }
    }
    result "flops on chains" [expr {![llength $off_chain]}] [expr {[llength $off_chain] ? \
        "[many [llength $off_chain] flop] on no chain: [first $off_chain]" : \
        "[dict size $on_chain] flops, left out $skipped synchronizer and $asynchronous reset synchronizer flops and $latches latches"}]
    result "scan enable" [expr {![llength $bad_enable]}] \
        [expr {[llength $bad_enable] ? "[many [llength $bad_enable] chain flop] without scan_en on SE: [first $bad_enable]" : "every chain flop's SE from scan_en"}]
}

# Partition
proc check_partition {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set width [um [$die dx]]
    set height [um [$die dy]]
    result "square outline" [expr {[$die dx] == [$die dy]}] [format "%.3f x %.3f um" $width $height]

    # Cells and taps over the core outside the SRAMs
    set sram_master [setting sram_master]
    set srams {}
    set cell_area 0.0
    set sram_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master getName] eq $sram_master} {
            lappend srams $inst
            set sram_area [expr {$sram_area + $area}]
        } elseif {![$master isBlock] && ![is_filler $master]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $cell_area / ($core_area - $sram_area)}]
    set low [expr {$::env(CHECK_UTILIZATION) - $::env(CHECK_UTILIZATION_TOLERANCE)}]
    set high [expr {$::env(CHECK_UTILIZATION) + $::env(CHECK_UTILIZATION_TOLERANCE)}]
    result "utilization" [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.1f%% (%.0f um2 of cells over %.0f um2), allowed %g%% to %g%%" \
            $utilization $cell_area [expr {$core_area - $sram_area}] $low $high]

    # Four SRAMs flush with the south edge, in two facing pairs
    result "SRAM count" [expr {[llength $srams] == 4}] "[llength $srams] $sram_master"
    if {[llength $srams] != 4} return
    set row_height [setting row_height]
    set offsets {}
    foreach sram $srams { lappend offsets [um [expr {[[$sram getBBox] yMin] - [$core yMin]}]] }
    set worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
    result "SRAMs on south edge" [expr {[tcl::mathfunc::min {*}$offsets] >= 0 && $worst < $row_height}] \
        [format "largest offset from the core edge %.3f um, below a row (%.3f um)" $worst $row_height]

    set by_x [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $srams]
    foreach {west east} $by_x pair {1 2} {
        set west_edge [pin_edge $west]
        set east_edge [pin_edge $east]
        set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        set ok [expr {$west_edge eq "east" && $east_edge eq "west" && $channel > 0 \
            && [$west getOrient] ne [$east getOrient]}]
        result "SRAM pair $pair" $ok [format "%s %s pins %s, %s %s pins %s, channel %.2f um" \
            [$west getName] [$west getOrient] $west_edge [$east getName] [$east getOrient] $east_edge $channel]
    }

    # Keep-out halo
    set halo [setting macro_halo]
    set intruders {}
    foreach sram $srams {
        set box [$sram getBBox]
        set margin [expr {round($halo * $::dbu)}]
        set x1 [expr {[$box xMin] - $margin}]
        set y1 [expr {[$box yMin] - $margin}]
        set x2 [expr {[$box xMax] + $margin}]
        set y2 [expr {[$box yMax] + $margin}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} { lappend intruders "[$inst getName] by [$sram getName]" }
        }
    }
    result "SRAM halos" [expr {![llength $intruders]}] \
        [expr {[llength $intruders] ? "[many [llength $intruders] cell] within $halo um: [first $intruders]" : "no cell within $halo um of an SRAM"}]

    # Pins on the spine-facing edge, clock in its middle
    check_pins {apply {{name} { return north }}} {M5 M3}
    set clock_shapes [bterm_shapes [$block findBTerm clk]]
    if {[llength $clock_shapes]} {
        set box [lindex $clock_shapes 0]
        set offset [expr {[um [expr {([$box xMin] + [$box xMax]) / 2.0}]] - $width / 2}]
        result "clock pin" [expr {abs($offset) <= $::clock_tolerance}] \
            [format "%.3f um from the edge's centre, allowed %.1f um" $offset $::clock_tolerance]
    } else {
        result "clock pin" 0 "clk is not placed"
    }

    check_layers

    check_chain_settings {clk {0 1 2 3}}
    set list {}
    foreach chain {0 1 2 3} { lappend list [list $chain clk {}] }
    check_scan $list
}

# Top
proc top_side {name} {
    switch -glob -- $name {
        mem_* { return south }
        proj_* { return west }
        res_* { return east }
        clk - rst_n { return west }
        reg_* - scan_* - cfg_* - test_mode { return north }
    }
    return "no edge defined"
}

proc check_top {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [um [$die dx]]
    set height [um [$die dy]]
    set ratio [expr {$width / $height}]
    result "3:2 outline" [expr {abs($ratio - 1.5) <= 0.005 * 1.5}] [format "%.3f x %.3f um, ratio %.4f" $width $height $ratio]

    # Two rows of four partitions facing the spine
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "idx_partition"} { lappend partitions $inst }
    }
    result "partition count" [expr {[llength $partitions] == 8}] "[llength $partitions] idx_partition"
    if {[llength $partitions] != 8} return
    set rows [dict create]
    foreach inst $partitions { dict lappend rows [[$inst getBBox] yMin] $inst }
    set row_keys [lsort -integer [dict keys $rows]]
    set shape_ok [expr {[llength $row_keys] == 2}]
    foreach key $row_keys { if {[llength [dict get $rows $key]] != 4} { set shape_ok 0 } }
    result "partition rows" $shape_ok "[llength $row_keys] rows of [join [lmap key $row_keys { llength [dict get $rows $key] }] " and "]"
    if {!$shape_ok} return

    set order {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}}
    set bottom [lsort -command $order [dict get $rows [lindex $row_keys 0]]]
    set top [lsort -command $order [dict get $rows [lindex $row_keys 1]]]
    foreach row {bottom top} members [list $bottom $top] orient {R0 MX} facing {north south} {
        set wrong {}
        foreach inst $members {
            set edge [pin_edge $inst]
            if {[$inst getOrient] ne $orient || $edge ne $facing} {
                lappend wrong "[$inst getName] [$inst getOrient] pins $edge"
            }
        }
        result "$row row" [expr {![llength $wrong]}] \
            [expr {[llength $wrong] ? "expected $orient with pins $facing: [first $wrong]" : "$orient, pins $facing towards the spine"}]
        set channels {}
        foreach west [lrange $members 0 end-1] east [lrange $members 1 end] {
            lappend channels [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        }
        set widest [tcl::mathfunc::max {*}$channels]
        set narrowest [tcl::mathfunc::min {*}$channels]
        result "$row row channels" [expr {$narrowest >= 0 && $widest <= $::channel_limit}] \
            [format "%s um, at most %g um" [join [lmap channel $channels { format %.2f $channel }] ", "] $::channel_limit]
    }
    set misaligned {}
    foreach lower $bottom upper $top {
        if {[[$lower getBBox] xMin] != [[$upper getBBox] xMin]} { lappend misaligned "[$lower getName] and [$upper getName]" }
    }
    result "partition columns" [expr {![llength $misaligned]}] \
        [expr {[llength $misaligned] ? "not above each other: [first $misaligned]" : "rows aligned in four columns"}]
    set spine_low [[[lindex $bottom 0] getBBox] yMax]
    set spine_high [[[lindex $top 0] getBBox] yMin]
    puts [format "      %-22s %.2f um high" "spine" [um [expr {$spine_high - $spine_low}]]]

    # Pins by interface, clock on the spine's centre line
    check_pins top_side {}
    set clock_shapes [bterm_shapes [$block findBTerm clk]]
    if {[llength $clock_shapes]} {
        set box [lindex $clock_shapes 0]
        set offset [um [expr {([$box yMin] + [$box yMax] - $spine_low - $spine_high) / 2.0}]]
        result "clock pin" [expr {abs($offset) <= $::clock_tolerance}] \
            [format "%.3f um from the spine's centre line, allowed %.1f um" $offset $::clock_tolerance]
    } else {
        result "clock pin" 0 "clk is not placed"
    }

    check_layers

    # Chains 0 to 31 pass through the partitions, 32 to 35 hold the top's
    # clk flops and 36 its cfg_clk flops
    set list {}
    for {set chain 0} {$chain < 32} {incr chain} {
        lappend list [list $chain {} "part[expr {$chain / 4}] chain [expr {$chain % 4}]"]
    }
    check_chain_settings {clk {32 33 34 35} cfg_clk {36}}
    foreach chain {32 33 34 35} { lappend list [list $chain clk {}] }
    lappend list [list 36 cfg_clk {}]
    check_scan $list
}

# Main
if {[catch {
    foreach name {CHECK_DEF CHECK_SETTINGS TECH_LEF CELL_LEFS MACRO_LEFS CHECK_UTILIZATION CHECK_UTILIZATION_TOLERANCE} {
        if {![info exists ::env($name)]} { error "$name is not set" }
    }
    foreach file [concat $::env(CHECK_DEF) $::env(CHECK_SETTINGS) $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        if {![file readable $file]} { error "cannot read $file" }
    }

    # The settings are read apart from this script. A bus bit such as
    # cmd_data[128] may stand unquoted in them, because the timer's handler of
    # unknown commands returns it as it is, so that handler serves them here.
    set settings [interp create]
    $settings alias sta_unknown sta_unknown
    $settings eval {namespace unknown sta_unknown}
    $settings eval [list source $::env(CHECK_SETTINGS)]

    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set design [$block getName]
    puts "\n$design, $::env(CHECK_DEF)"

    # Targets by level. The 3:2 ratio is held to 0.5%, because the height is
    # rounded to the placement grid.
    set clock_tolerance 2.0
    switch -- $design {
        idx_partition {
            set max_signal_layer M6
            set max_supply_layer M6
            check_partition
        }
        tropicbird_idx {
            set max_signal_layer M7
            set max_supply_layer M9
            set channel_limit 12.0
            check_top
        }
        default { error "no targets for design $design" }
    }
} message]} {
    puts "FAIL  the check could not run: $message"
    exit 2
}

if {$failures} {
    puts "$design: [many $failures {floorplan and scan target}] missed"
    exit 1
}
puts "$design: every floorplan and scan target met"
exit 0
