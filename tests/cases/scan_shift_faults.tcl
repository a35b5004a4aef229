# Copy of a routed netlist with scan faults that the scan shift check must
# report: tclsh tests/cases/scan_shift_faults.tcl LEVEL GOOD.v BAD.v

lassign $argv level good bad

set channel [open $good r]
set text [read $channel]
close $channel
set statements [split [string map [list ";\n" "\x00"] $text] "\x00"]

# Cell instances, their connections, and the readers of each net
array set master {}
array set connection {}
array set readers {}
array set position {}
set index 0
foreach statement $statements {
    if {[regexp {^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> cell name body]
        && $cell ni {module input output inout wire assign}} {
        set master($name) $cell
        set position($name) $index
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            set net [string trim $net]
            set connection($name,$pin) $net
            if {![string match "\{*" $net]} { lappend readers($net) [list $name $pin] }
        }
    }
    incr index
}

# Flops of a chain, in order from its scan_in port. The next flop is the one
# whose scan input the current net reaches through buffers and inverters,
# since a flop output also feeds the logic.
proc next_flop {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {![info exists ::readers($net)]} continue
        foreach reader $::readers($net) {
            lassign $reader name pin
            if {$pin eq "SI"} { return $name }
            if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $::master($name)] && [info exists ::connection($name,Y)]} {
                lappend queue $::connection($name,Y)
            }
        }
    }
    return {}
}

proc chain {port} {
    set flops {}
    for {set flop [next_flop $port]} {$flop ne ""} {set flop [next_flop $::connection($flop,QN)]} {
        lappend flops $flop
    }
    return $flops
}

proc edit {name pattern replacement} {
    set at $::position($name)
    set before [lindex $::statements $at]
    set after [regsub -- $pattern $before $replacement]
    if {$after eq $before} { error "no change to $name" }
    lset ::statements $at $after
}

proc swap_inputs {first second} {
    set first_net $::connection($first,SI)
    set second_net $::connection($second,SI)
    edit $first {\.SI\([^()]*\)} ".SI($second_net)"
    edit $second {\.SI\([^()]*\)} ".SI($first_net)"
}

# Partition: a missing end inverter, a cut and a swap. Top: two chains crossed
# at a partition's pins, and a cut in a chain of the top's own.
if {$level eq "idx_partition"} {
    edit scan_out_inverter_0 {^(\s*)INVx1_} {\1BUFx2_}
    puts "chain 0: end inverter replaced by a buffer"

    set flops [chain "scan_in\[1\]"]
    set cut [lindex $flops 1800]
    edit $cut {\.SI\([^()]*\)} ".SI()"
    puts "chain 1: scan input of flop 1800 of [llength $flops] ($cut) left open"

    set flops [chain "scan_in\[2\]"]
    swap_inputs [lindex $flops 600] [lindex $flops 2400]
    puts "chain 2: flops 600 and 2400 of [llength $flops] swap their scan inputs"
} else {
    set pins $connection(u_part1,scan_in)
    if {![regexp {^\{\s*(\S+),\s*(\S+),\s*(\S+),\s*(\S+)\s*\}$} $pins -> bit3 bit2 bit1 bit0]} {
        error "unexpected scan_in connection of u_part1: $pins"
    }
    edit u_part1 {\.scan_in\(\{[^()]*\}\)} ".scan_in(\{$bit3, $bit2, $bit0, $bit1\})"
    puts "chains 4 and 5: crossed at the scan_in pins of u_part1"

    set flops [chain "scan_in\[36\]"]
    edit [lindex $flops 0] {\.SI\([^()]*\)} ".SI()"
    puts "chain 36: scan input of its first flop ([lindex $flops 0]) left open"
}

set channel [open $bad w]
puts -nonewline $channel [join $statements ";\n"]
close $channel
