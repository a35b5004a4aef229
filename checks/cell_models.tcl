# Verilog models of the kit's cells, from their Liberty functions

proc fail {message} {
    puts stderr "cell models: $message"
    exit 1
}

proc open_text {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    return $channel
}

# Liberty function to Verilog expression. The kit writes sums of products
# with explicit operators, and anything else is refused rather than guessed.
proc expression {text} {
    if {![regexp {^[A-Za-z0-9_ ()!*+|&]*$} $text]} { error "unsupported function \"$text\"" }
    if {[regexp {[A-Za-z0-9_)]\s+[A-Za-z0-9_(!]} $text]} { error "implicit AND in \"$text\"" }
    string map {! ~ * & + |} $text
}

proc unquote {value} { string trim [string trim $value] {"} }

# Liberty
array set cells {}
set order {}
foreach path [lrange $argv 1 end] {
    if {[string match *.lef $path]} continue
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open_text $path]
    set stack {}
    set cell {}
    set pin {}
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^("|values|index_)} $line]} continue
        if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{} $line -> group argument]} {
            lappend stack $group
            set argument [string trim $argument {" }]
            switch -- $group {
                cell {
                    set cell $argument
                    if {![info exists cells($cell)]} {
                        lappend order $cell
                        set cells($cell) [dict create pins {} kind combinational]
                    }
                }
                pin {
                    if {[lindex $stack end-1] eq "cell"} {
                        set pin $argument
                        dict set cells($cell) pins $pin direction ""
                    }
                }
                ff - latch {
                    dict set cells($cell) kind $group
                    dict set cells($cell) state [split [string map {" " ""} $argument] ,]
                }
                statetable {
                    dict set cells($cell) statetable 1
                }
            }
        } elseif {[regexp {^(\w+)\s*:\s*(.*?)\s*;$} $line -> key value]} {
            set where [lindex $stack end]
            set value [unquote $value]
            if {$where eq "pin" && $pin ne "" && $key in {direction function clock_gate_clock_pin clock_gate_enable_pin clock_gate_test_pin clock_gate_out_pin}} {
                dict set cells($cell) pins $pin $key $value
            } elseif {$where in {ff latch} && $key in {clocked_on next_state enable data_in clear preset clear_preset_var1}} {
                dict set cells($cell) $where.$key $value
            } elseif {$where eq "cell" && $key eq "clock_gating_integrated_cell"} {
                dict set cells($cell) gate $value
            }
        }
        for {set closes [regexp -all "\}" $line]} {$closes > 0} {incr closes -1} {
            if {[lindex $stack end] eq "pin"} { set pin {} }
            set stack [lrange $stack 0 end-1]
        }
    }
    close $channel
}

# Cells that a LEF holds and no Liberty describes (fill, decap, taps) get an
# empty module
set empty {}
foreach path [lrange $argv 1 end] {
    if {![string match *.lef $path]} continue
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open_text $path]
    set macro {}
    set signal 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
            set signal 0
        } elseif {[regexp {^\s+USE\s+SIGNAL} $line] || [regexp {^\s+DIRECTION\s+(INPUT|OUTPUT)\s} $line]} {
            set signal 1
        } elseif {$macro ne "" && [regexp "^END $macro\\s*$" $line]} {
            if {!$signal && ![info exists cells($macro)]} { lappend empty $macro }
            set macro {}
        }
    }
    close $channel
}

# Verilog
proc ports {pins} {
    set names {}
    dict for {name attributes} $pins {
        if {[dict get $attributes direction] in {input output}} { lappend names $name }
    }
    return $names
}

proc declarations {pins} {
    set lines {}
    dict for {name attributes} $pins {
        set direction [dict get $attributes direction]
        if {$direction in {input output}} { lappend lines "  $direction $name;" }
    }
    return $lines
}

proc outputs {pins} {
    set lines {}
    dict for {name attributes} $pins {
        if {[dict get $attributes direction] ne "output"} continue
        if {![dict exists $attributes function]} { error "output $name has no function" }
        lappend lines "  assign $name = [expression [dict get $attributes function]];"
    }
    return $lines
}

proc pin_with {pins flag} {
    dict for {name attributes} $pins {
        if {[dict exists $attributes $flag] && [dict get $attributes $flag] eq "true"} { return $name }
    }
    error "no pin with $flag"
}

# State updates take 1 ps, so that every flop samples its neighbour's old
# value whatever the depth of the clock tree in front of it.
proc model {cell description} {
    set pins [dict get $description pins]
    set lines [list "module $cell ([join [ports $pins] {, }]);" {*}[declarations $pins]]
    if {[dict exists $description gate]} {
        if {[dict get $description gate] ne "latch_posedge_precontrol"} {
            error "clock gate type [dict get $description gate]"
        }
        set clock [pin_with $pins clock_gate_clock_pin]
        set enable [pin_with $pins clock_gate_enable_pin]
        set test [pin_with $pins clock_gate_test_pin]
        set gated [pin_with $pins clock_gate_out_pin]
        lappend lines "  reg IQ;" \
            "  always @* if (!$clock) IQ = $enable | $test;" \
            "  assign $gated = $clock & IQ;"
    } elseif {[dict exists $description statetable]} {
        error "state table"
    } elseif {[dict get $description kind] eq "combinational"} {
        lappend lines {*}[outputs $pins]
    } else {
        set kind [dict get $description kind]
        lassign [dict get $description state] state complement
        lappend lines "  reg $state;" "  wire $complement = ~$state;"
        set clear [expr {[dict exists $description $kind.clear] ? [expression [dict get $description $kind.clear]] : ""}]
        set preset [expr {[dict exists $description $kind.preset] ? [expression [dict get $description $kind.preset]] : ""}]
        if {$clear ne "" && $preset ne "" && [dict get $description $kind.clear_preset_var1] ne "L"} {
            error "clear and preset together give [dict get $description $kind.clear_preset_var1]"
        }
        set events {}
        set body {}
        if {$clear ne ""} {
            lappend lines "  wire clear = $clear;"
            lappend events "posedge clear"
            lappend body "if (clear) $state <= #1 1'b0;"
        }
        if {$preset ne ""} {
            lappend lines "  wire preset = $preset;"
            lappend events "posedge preset"
            lappend body "if (preset) $state <= #1 1'b1;"
        }
        if {$kind eq "ff"} {
            lappend lines "  wire clocked = [expression [dict get $description ff.clocked_on]];" \
                "  wire next_state = [expression [dict get $description ff.next_state]];"
            set events [linsert $events 0 "posedge clocked"]
            lappend body "$state <= #1 next_state;"
            lappend lines "  always @([join $events { or }])"
        } else {
            lappend lines "  wire enable = [expression [dict get $description latch.enable]];" \
                "  wire data = [expression [dict get $description latch.data_in]];"
            lappend body "if (enable) $state <= #1 data;"
            lappend lines "  always @*"
        }
        lappend lines "    [join $body { else }]"
        lappend lines {*}[outputs $pins]
    }
    lappend lines "endmodule" ""
    join $lines \n
}

set output [open [lindex $argv 0] w]
puts $output "// Generated by checks/cell_models.tcl from the kit's Liberty and LEF files"
puts $output "`timescale 1ps / 1ps\n"
set skipped {}
foreach cell $order {
    if {[catch { model $cell $cells($cell) } text]} {
        lappend skipped "$cell ($text)"
        continue
    }
    puts $output $text
}
foreach cell $empty {
    puts $output "module $cell;\nendmodule\n"
}
close $output

puts "cell models: [expr {[llength $order] - [llength $skipped]}] from Liberty, [llength $empty] empty, [llength $skipped] without a model"
foreach cell $skipped { puts "  no model: $cell" }
