# Threshold-voltage mix of one level's netlist: tclsh checks/vt_share.tcl NETLIST SLVT_LIMIT_PERCENT

lassign $argv netlist limit

set failures 0
proc result {item ok message} {
    puts [format "%s  %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $item $message]
    if {!$ok} { incr ::failures }
}

proc listing {counts} {
    set shown {}
    foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        lappend shown "$name x$count"
    }
    if {[llength $shown] > 6} { set shown [concat [lrange $shown 0 5] "and [expr {[llength $shown] - 6}] more"] }
    join $shown ", "
}

if {[catch {
    if {![string is double -strict $limit]} { error "no SLVT limit given" }
    set channel [open $netlist r]
    set module {}
    array set flavour {L 0 SL 0 R 0 SRAM 0}
    set physical 0
    set others {}
    set foreign {}
    set macros {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+(\S+)} $line -> name]} {
            if {$module ne ""} { error "more than one module in $netlist" }
            set module $name
            continue
        }
        if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> master instance]} continue
        if {$master in {module input output inout wire assign}} continue
        if {![regexp {^(.*)_ASAP7_75t_(\w+)$} $master -> base vt]} {
            dict incr macros $master
        } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $base]} {
            # Cells without a function are left out, so that fill does not
            # dilute the SLVT share
            incr physical
        } elseif {[info exists flavour($vt)]} {
            incr flavour($vt)
            if {$vt in {R SRAM}} { dict incr foreign $master }
        } else {
            dict incr others $master
        }
    }
    close $channel
    if {$module eq ""} { error "no module in $netlist" }

    set cells [expr {$flavour(L) + $flavour(SL) + $flavour(R) + $flavour(SRAM) + [tcl::mathop::+ 0 {*}[dict values $others]]}]
    if {$cells == 0} { error "no standard cells in $netlist" }
    puts "$module, $netlist"
    puts [format "      %-22s %d, without %d fill, decap and tap cells" "standard cells" $cells $physical]
    if {[dict size $macros]} { puts [format "      %-22s %s" "macros" [listing $macros]] }
    foreach {vt name} {L LVT SL SLVT R RVT SRAM SRAM} {
        puts [format "      %-22s %6d  %5.1f%%" $name $flavour($vt) [expr {100.0 * $flavour($vt) / $cells}]]
    }

    set share [expr {100.0 * $flavour(SL) / $cells}]
    result "SLVT share" [expr {$share <= $limit}] [format "%.1f%% of %d cells, at most %s%%" $share $cells $limit]
    result "RVT and SRAM cells" [expr {[dict size $foreign] == 0}] \
        [expr {[dict size $foreign] ? [listing $foreign] : "none"}]
    result "other cells" [expr {[dict size $others] == 0}] \
        [expr {[dict size $others] ? "unknown flavour: [listing $others]" : "none"}]
} message]} {
    puts "FAIL  the check could not run: $message"
    exit 1
}

if {$failures} {
    puts "$module: $failures Vt target[expr {$failures == 1 ? "" : "s"}] missed"
    exit 1
}
puts "$module: Vt mix within the specification's limits"
