# Flat timing of the top and its partitions in one mode at one corner

set failures 0
proc result {item ok message} {
    puts [format "%s  %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $item $message]
    if {!$ok} { incr ::failures }
}

proc note {item message} {
    puts [format "      %-22s %s" $item $message]
}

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

# Worst slack and total negative slack of each path group, from a report of
# every endpoint's worst path
proc group_slacks {path} {
    set groups {}
    set group {}
    foreach line [split [text_of $path] \n] {
        if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group]} {
            dict set groups $group {}
        } elseif {[regexp {^(\S+) .*\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $line -> endpoint slack]} {
            if {$group eq ""} { error "an endpoint outside a path group in $path" }
            dict set groups $group $endpoint $slack
        }
    }
    return $groups
}

proc summary {groups names} {
    set worst {}
    set ends {}
    foreach name $names {
        dict for {endpoint slack} [dict get $groups $name] {
            if {![dict exists $ends $endpoint] || $slack < [dict get $ends $endpoint]} { dict set ends $endpoint $slack }
        }
    }
    if {![dict size $ends]} { return {} }
    set slacks [dict values $ends]
    set total 0.0
    foreach slack $slacks { if {$slack < 0} { set total [expr {$total + $slack}] } }
    list [tcl::mathfunc::min {*}$slacks] $total [dict size $ends]
}

if {[catch {
    set mode [setting FLAT_MODE]
    set corner [setting FLAT_CORNER]
    set reports [setting FLAT_REPORTS]
    set allowed [setting FLAT_UNANNOTATED 0]
    file mkdir $reports
    set started [clock seconds]

    # Libraries and netlists
    foreach lib [setting FLAT_LIBS] { read_liberty [readable $lib] }
    read_verilog [readable [setting FLAT_PART_NETLIST]]
    read_verilog [readable [setting FLAT_TOP_NETLIST]]
    if {![link_design -no_black_boxes tropicbird_idx]} { error "a cell of the netlists is in no Liberty file" }
    set partitions [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == idx_partition"] { get_full_name $cell }]]
    if {![llength $partitions]} { error "no idx_partition instance in the top" }

    # Parasitics, the top's own and a copy of the partition's for each instance
    read_spef [readable [setting FLAT_TOP_SPEF]]
    set part_spef [readable [setting FLAT_PART_SPEF]]
    foreach instance $partitions { read_spef -path $instance $part_spef }
    puts "read [llength $partitions] partitions and their parasitics in [expr {[clock seconds] - $started}] s"

    # Constraints, set up as sign-off sets them up
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
    set ::clock_tree_built 1
    source [readable [setting FLAT_TOP_SDC]]
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1

    # The top's constraints cannot name the partition's library cells, so
    # the partition's own cell derates (the SRAM's) are taken over as written
    set derates 0
    foreach line [split [text_of [readable [setting FLAT_PART_SDC]]] \n] {
        if {[regexp {^\s*set_timing_derate\s.*\[get_lib_cells\s} $line]} {
            eval $line
            incr derates
        }
    }
    note "partition derates" "$derates lines taken over from the partition's constraints"

    # A larger setup uncertainty stands in for a shorter period in the fault case
    if {[setting FLAT_SETUP_UNCERTAINTY none] ne "none"} {
        set_clock_uncertainty -setup $::env(FLAT_SETUP_UNCERTAINTY) [all_clocks]
        note "setup uncertainty" "$::env(FLAT_SETUP_UNCERTAINTY) ps on every clock, in place of the constraints' own"
    }

    # Annotation. A driver without parasitics counts when its net has a load,
    # and FLAT_UNANNOTATED of them may remain.
    report_parasitic_annotation -report_unannotated > $reports/annotation.txt
    set annotation [text_of $reports/annotation.txt]
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $annotation \
              -> unannotated bare partial -]} {
        error "cannot read the annotation report"
    }
    # An output left unconnected drives nothing, and a pin that cannot be found
    # counts as loaded.
    set loaded 0
    foreach pin [string map {\\ {}} $bare] {
        set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $pin]
        set found [get_pins -quiet $pattern]
        if {$found eq ""} {
            incr loaded
            continue
        }
        set net [get_nets -quiet -of_objects $found]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            incr loaded
        }
    }
    result "parasitics" [expr {$loaded + $partial <= $allowed}] \
        "$unannotated drivers without parasitics ($loaded of them with loads), $partial in part, at most $allowed"

    # Coverage
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $reports/check_setup.txt
    set gaps [string trim [text_of $reports/check_setup.txt]]
    set listed [regexp -all -inline -line {^\s+\S+} $gaps]
    set shown [lmap pin [lrange $listed 0 2] { string trim $pin }]
    if {[llength $listed] > 3} { lappend shown "and [expr {[llength $listed] - 3}] more" }
    result "constraints" [expr {$gaps eq ""}] [expr {$gaps eq "" ? "every endpoint timed, every register clocked" \
        : "[llength $listed] pins unconstrained, unclocked or in loops: [join $shown {, }]"}]

    # Slack. Port budgets count from the mean clock arrival at the registers,
    # which here takes in the partitions' registers too, so port paths are
    # shown and left to sign-off's run of the top, which counts from the top's
    # own registers.
    group_path -name port_inputs -from [all_inputs -no_clocks]
    group_path -name port_outputs -to [all_outputs]
    foreach {side check} {max setup min hold} {
        report_checks -path_delay $side -format end -group_path_count 100000000 -endpoint_path_count 1 \
            > $reports/${check}_ends.txt
        report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $reports/$check.txt
        set groups [group_slacks $reports/${check}_ends.txt]
        set registers [lsearch -all -inline -not -regexp [dict keys $groups] {^port_}]
        set ports [lsearch -all -inline -regexp [dict keys $groups] {^port_}]
        set inside [summary $groups $registers]
        if {![llength $inside]} { error "no $check paths between registers" }
        lassign $inside worst total count
        result $check [expr {$worst >= 0}] [format "WNS %.1f ps, TNS %.1f ps, %d endpoints of %s" \
            $worst $total $count [join $registers ", "]]
        set outside [summary $groups $ports]
        if {[llength $outside]} {
            lassign $outside worst total count
            note "$check at ports" [format "WNS %.1f ps, TNS %.1f ps, %d endpoints" $worst $total $count]
        }
    }
    puts "timed in [expr {[clock seconds] - $started}] s"
} message]} {
    puts "FAIL  the check could not run: $message"
    exit 1
}

if {$failures} {
    puts "flat timing $mode $corner: $failures FAIL"
    exit 1
}
puts "flat timing $mode $corner: met"
