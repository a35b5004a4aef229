# Clock arrival at the top's register groups and the projection intake's latch crossing

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "$name is not set"
}

proc readable {path} {
    if {![file readable $path]} { error "cannot read $path" }
    return $path
}

proc text_of {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc clock_pin {cell} {
    set pins [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {[llength $pins] != 1} { error "[get_full_name $cell] has [llength $pins] clock pins" }
    return [lindex $pins 0]
}

proc clock_arrival {cell property} {
    set pin [clock_pin $cell]
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

# Mean clock arrival of a group, with each register listed in a file
proc arrivals {item cells property offset listing} {
    if {![llength $cells]} { error "no $item" }
    set sum 0.0
    set channel [open $listing w]
    foreach cell $cells {
        set arrival [expr {[clock_arrival $cell $property] - $offset}]
        set sum [expr {$sum + $arrival}]
        puts $channel [format "%10.1f  %s" $arrival [get_full_name $cell]]
    }
    close $channel
    set mean [expr {$sum / [llength $cells]}]
    set line [format "arrival  %-34s %7.1f ps, mean of %d" $item $mean [llength $cells]]
    if {$offset != 0} { append line [format " (falling edge less %.1f ps)" $offset] }
    puts $line
}

# Name patterns of every [[timing.offset]] table in a sign-off configuration,
# read as the port-skew check reads them
proc offset_patterns {path} {
    set patterns {}
    set inside 0
    set names ""
    foreach line [split [text_of $path] \n] {
        if {[regexp {^\s*\[\[?([^\]]+)\]\]?\s*$} $line -> table]} {
            set inside [expr {$table eq "timing.offset"}]
            continue
        }
        if {!$inside} { continue }
        if {[regexp {^\s*name\s*=\s*(.*)$} $line -> rest]} {
            set names $rest
        } elseif {$names ne ""} {
            append names " " [string trim $line]
        }
        if {$names ne "" && [string first "\]" $names] >= 0} {
            lappend patterns {*}[regexp -all -inline {"[^"]*"} $names]
            set names ""
        }
    }
    lmap pattern $patterns { string trim $pattern \" }
}

# Worst path of a crossing class, with the clock arrival at its start and end.
# A latch launches on the falling edge, which opens it. Flops capture on the
# rising edge, and the lockup latches close on it.
proc crossing {item check reports latches args} {
    set side [dict get {setup max hold min} $check]
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} { error "no $check paths from $item" }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    set slack [get_property $worst slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { error "no $check slack from $item" }

    set start [get_cells -of_objects [get_property $worst startpoint]]
    set end [get_cells -of_objects [get_property $worst endpoint]]
    set launch_edge [expr {[dict exists $latches [get_full_name $start]] ? "fall" : "rise"}]
    set capture_side [dict get {max min min max} $side]
    set launch [clock_arrival $start arrival_${side}_$launch_edge]
    set capture [clock_arrival $end arrival_${capture_side}_rise]
    puts [format "slack    %-34s %7.1f ps %s, %s (clock at %.1f ps) to %s (clock at %.1f ps)" \
        $item $slack $check [get_full_name $start] $launch [get_full_name $end] $capture]

    set file $reports/[string map {" " _ , ""} $item].txt
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 1 {*}$args > $file
}

if {[catch {
    set corner [setting CLOCK_ARRIVALS_CORNER]
    set reports [setting CLOCK_ARRIVALS_REPORTS]
    file mkdir $reports
    set started [clock seconds]

    # Layout, timing views and parasitics
    read_lef [readable [setting TECH_LEF]]
    foreach lef [concat [setting CELL_LEFS] [setting CLOCK_ARRIVALS_MACRO_LEFS]] { read_lef [readable $lef] }
    foreach lib [concat [setting CLOCK_ARRIVALS_LIBS] [setting CLOCK_ARRIVALS_MACRO_LIBS]] { read_liberty [readable $lib] }
    read_def [readable [setting CLOCK_ARRIVALS_DEF]]
    if {[get_cells -quiet *] eq ""} { error "the layout holds no cells" }
    foreach cell [get_cells *] {
        if {[get_property $cell liberty_cell] eq ""} {
            set master [get_property $cell ref_name]
            if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} { error "[get_full_name $cell] ($master) has no timing view" }
        }
    }
    set spef [readable [setting CLOCK_ARRIVALS_SPEF]]
    read_spef $spef
    puts "parasitics $spef"

    # Annotation. A driver without parasitics counts when its net has a load.
    report_parasitic_annotation -report_unannotated > $reports/annotation.txt
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.} \
              [text_of $reports/annotation.txt] -> unannotated bare partial]} {
        error "cannot read the annotation report"
    }
    set loaded 0
    foreach pin [string map {\\ {}} $bare] {
        set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $pin]
        set net [get_nets -quiet -of_objects [get_pins -quiet $pattern]]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            incr loaded
        }
    }
    if {$loaded + $partial > 0} {
        error "$loaded drivers with loads have no parasitics and $partial have them in part"
    }
    puts "read the layout, its parasitics and the $corner views in [expr {[clock seconds] - $started}] s"

    # Functional constraints, with the tree built
    set ::env(SIGNOFF_MODE) func
    set ::env(SIGNOFF_CORNER) $corner
    if {![dict exists {SS slow TT typical FF fast} $corner]} { error "unknown corner $corner" }
    set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
    set ::clock_tree_built 1
    source [readable [setting CLOCK_ARRIVALS_SDC]]
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
    }
    set_operating_conditions -analysis_type on_chip_variation

    # Worst setup path, which also brings the arrivals up to date
    report_checks -path_delay max -group_path_count 1 > $reports/worst_setup.txt

    # Falling edge of clk
    report_clock_properties clk > $reports/clock.txt
    if {![regexp -line {^clk\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$} [text_of $reports/clock.txt] -> - - fall]} {
        error "cannot read the waveform of clk"
    }

    # Registers of the top on clk. The early branch is what the flow's
    # clock_early buffers drive.
    set early_nets {}
    foreach net [get_nets -quiet -of_objects [get_pins -quiet clock_early_*/Y]] { dict set early_nets [get_full_name $net] 1 }
    if {![dict size $early_nets]} { error "the layout has no early clock branch (no clock_early_* buffers)" }
    set latch_names {}
    foreach cell [all_registers -cells -level_sensitive -clock clk] { dict set latch_names [get_full_name $cell] 1 }
    set early_flops {}
    set early_latches {}
    set balanced {}
    set latches {}
    foreach cell [all_registers -cells -clock clk] {
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} { continue }
        set name [get_full_name $cell]
        set net [get_full_name [get_nets -of_objects [clock_pin $cell]]]
        if {[dict exists $early_nets $net]} {
            if {[dict exists $latch_names $name]} {
                lappend early_latches $cell
                dict set latches $name 1
            } else {
                lappend early_flops $cell
            }
        } elseif {[dict exists $latch_names $name]} {
            error "latch $name is not on the early branch"
        } else {
            lappend balanced $cell
        }
    }

    # Port registers, as the port-skew check takes them: reached from or
    # reaching a port other than proj_*, less the registers clocked apart
    set offsets [offset_patterns [readable [setting CLOCK_ARRIVALS_CONFIG]]]
    if {![llength $offsets]} { error "no offset registers listed in $::env(CLOCK_ARRIVALS_CONFIG)" }
    set from {}
    foreach port [all_inputs -no_clocks] {
        if {![string match proj_* [get_full_name $port]]} { lappend from $port }
    }
    set to {}
    foreach port [all_outputs] {
        if {![string match proj_* [get_full_name $port]]} { lappend to $port }
    }
    if {![llength $from] || ![llength $to]} { error "no ports to take port registers from" }
    set reached {}
    foreach cell [get_fanout -from $from -endpoints_only -only_cells] { dict set reached [get_full_name $cell] 1 }
    foreach cell [get_fanin -to $to -startpoints_only -only_cells] { dict set reached [get_full_name $cell] 1 }
    foreach clock {clk cfg_clk} {
        set port_registers($clock) {}
        foreach cell [all_registers -cells -clock $clock] {
            set name [get_full_name $cell]
            if {![dict exists $reached $name]} { continue }
            if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} { continue }
            set listed 0
            foreach pattern $offsets { if {[string match $pattern $name]} { set listed 1; break } }
            if {!$listed} { lappend port_registers($clock) $cell }
        }
    }

    # Mean arrivals, late-derated as the port-skew check takes them
    puts "clock arrival after the clk pin at $corner"
    arrivals "early branch registers" $early_flops arrival_max_rise 0 $reports/early_registers.txt
    arrivals "early branch latches" $early_latches arrival_max_fall $fall $reports/early_latches.txt
    arrivals "balanced tree registers" $balanced arrival_max_rise 0 $reports/balanced_registers.txt
    arrivals "clk port registers" $port_registers(clk) arrival_max_rise 0 $reports/clk_port_registers.txt
    arrivals "cfg_clk port registers" $port_registers(cfg_clk) arrival_max_rise 0 $reports/cfg_clk_port_registers.txt

    # Latch crossing
    set commands {}
    set others {}
    foreach cell $balanced {
        if {[string match u_proj_intake.cmd_* [get_full_name $cell]]} { lappend commands $cell } else { lappend others $cell }
    }
    if {![llength $commands]} { error "no command registers (u_proj_intake.cmd_*) on the balanced tree" }
    set latch_outputs [get_pins -of_objects $early_latches -filter "direction == output"]
    crossing "latch to command register" hold $reports $latches -through $latch_outputs -to $commands
    crossing "head flop to latch" hold $reports $latches -from $early_flops -to $early_latches
    crossing "latch to balanced tree" setup $reports $latches -through $latch_outputs -to $balanced

    # Hold into the latches' other loads, which must not be worse than the
    # command registers' for the hold figure above to stand
    crossing "latch to other balanced registers" hold $reports $latches -through $latch_outputs -to $others
    puts "timed in [expr {[clock seconds] - $started}] s"
} message]} {
    puts "FAIL  the report could not run: $message"
    exit 1
}

puts "clock arrivals func $corner: reported"
