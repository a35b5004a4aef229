# Views of the kit and the level's settings, shared by every stage
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }

# The slow corner unless a stage asks for another
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] { read_liberty $lib }

source flow/$design.tcl
