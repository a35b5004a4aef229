# Workload runs by seed against the known misses: tclsh checks/workload_seeds.tcl LIST LOG_DIR GOAL SEED...

lassign $argv list_file log_dir goal
set seeds [lrange $argv 3 end]

set failures 0
proc failure {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Known misses, one line a seed: SEED CYCLES REASON
set listed [dict create]
if {![file readable $list_file]} {
    puts "FAIL  the list of known misses $list_file is missing"
    exit 1
}
set number 0
foreach line [split [read_file $list_file] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^([0-9]+)\s+([0-9]+)\s+(\S.*)$} $line -> seed cycles reason]} {
        failure "$list_file line $number is not SEED CYCLES REASON: $line"
        continue
    }
    set seed [scan $seed %d]
    set cycles [scan $cycles %d]
    if {[dict exists $listed $seed]} {
        failure "$list_file lists seed $seed twice"
    } elseif {$cycles <= $goal} {
        failure "$list_file line $number: $cycles cycles are within the goal of $goal"
    } else {
        dict set listed $seed [list $cycles $reason]
    }
}

if {[llength $seeds] == 0} {
    failure "no seed was run"
}
foreach seed [dict keys $listed] {
    if {$seed ni $seeds} { failure "listed seed $seed was not run" }
}

# One run: its status, seed, figure, verdict and busiest partition
set figures {}
set over 0
set confirmed 0
foreach seed $seeds {
    set log [file join $log_dir seed_$seed.log]
    if {![file readable $log]} {
        failure "seed $seed: no log"
        continue
    }
    set text [read_file $log]
    set status none
    if {[file readable $log.status]} { set status [string trim [read_file $log.status]] }

    set problems {}
    if {![regexp -line {^test workload, seed ([0-9]+),} $text -> logged_seed]} {
        lappend problems "no workload header"
    } elseif {$logged_seed != $seed} {
        lappend problems "the run took seed $logged_seed"
    }
    set figure_lines [regexp -all -inline -line {^FIGURE query_cycles ([0-9]+)$} $text]
    if {[llength $figure_lines] != 2} {
        lappend problems "[expr {[llength $figure_lines] / 2}] query_cycles figures"
        set cycles ""
    } else {
        set cycles [lindex $figure_lines 1]
    }
    set last [lindex [split [string trimright $text] "\n"] end]
    if {$last eq "BENCH PASS"} {
        set verdict pass
        if {$status ne "0"} { lappend problems "BENCH PASS with status $status" }
    } elseif {[string match "BENCH FAIL*" $last]} {
        set verdict fail
        if {$status ne "1"} { lappend problems "BENCH FAIL with status $status" }
    } else {
        set verdict none
        lappend problems "no verdict, status $status, last line '$last'"
    }

    # Busiest partition of the query that gave the figure
    set busiest "no block counts"
    set query_cycles ""
    foreach line [split $text "\n"] {
        if {[regexp {: ([0-9]+) cycles$|^FIGURE query_cycles ([0-9]+)$} $line -> reported figure]} {
            set query_cycles "$reported$figure"
        } elseif {$query_cycles eq $cycles && $cycles ne ""
                  && [regexp {^(.*): blocks scored per partition: ([0-9 ]+)$} $line -> label counts]} {
            set top [tcl::mathfunc::max {*}$counts]
            set busiest "$label, $top blocks scored in partition [lsearch $counts $top]"
            break
        }
    }

    if {[llength $problems] > 0} {
        failure "seed $seed: [join $problems {, }]"
        continue
    }
    lappend figures [list $seed $cycles]
    if {$cycles > $goal} { incr over }

    # The goal alone must fail for a listed miss, at its listed figure
    set goal_only [regexp "^BENCH FAIL: 1 mismatches, first: query_cycles $cycles above the goal" $last]
    if {[dict exists $listed $seed]} {
        lassign [dict get $listed $seed] listed_cycles reason
        if {$verdict eq "pass"} {
            failure "seed $seed passes with $cycles cycles but is listed as a miss: take it off the list"
        } elseif {!$goal_only} {
            failure "seed $seed: $last"
        } elseif {$cycles != $listed_cycles} {
            failure "seed $seed: $cycles cycles, listed at $listed_cycles"
        } else {
            puts "miss  seed $seed: $cycles cycles, $busiest, as listed"
            incr confirmed
        }
    } elseif {$verdict ne "pass" || $cycles > $goal} {
        failure "seed $seed: $cycles cycles, $busiest, not listed: $last"
    }
}

# Summary over the runs with a figure
set count [llength $figures]
if {$count > 0} {
    set values [lsort -integer [lmap entry $figures {lindex $entry 1}]]
    set total 0
    foreach value $values { incr total $value }
    set middle [expr {$count / 2}]
    if {$count % 2} {
        set median [lindex $values $middle]
    } else {
        set median [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
    }
    set worst [lindex [lsort -integer -index 1 -decreasing $figures] 0]
    puts [format "workload seeds: %d run, %d with a figure, mean %.1f, median %g, worst %d (seed %d), %d over %d, listed misses confirmed %d of %d" \
        [llength $seeds] $count [expr {double($total) / $count}] $median [lindex $worst 1] [lindex $worst 0] \
        $over $goal $confirmed [dict size $listed]]
} else {
    puts "workload seeds: [llength $seeds] run, none with a figure, listed misses confirmed 0 of [dict size $listed]"
}

exit [expr {$failures > 0}]
