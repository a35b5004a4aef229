# Views of the kit and the level's settings, shared by every stage
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }

# The slow corner unless a stage asks for another. Repair stages load the
# slow and the fast corner together, so that hold is repaired where it binds.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
        foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
            read_liberty -corner [string tolower $corner] $lib
        }
    }
    set corner [lindex $corners 0]
} else {
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] { read_liberty $lib }
}

source flow/$design.tcl
