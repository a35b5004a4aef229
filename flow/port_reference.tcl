# Sign-off timer's pick of the port reference register on a routed stage
# The constraints count the port delays from the register nearest the mean
# clock arrival. The timer that sign-off uses counts the lockup latches among
# the tree's sinks, and the place-and-route tool counts flip-flops only, so
# at the top the two picks lie apart. The ECO takes this pick, made at the
# fast corner, where hold binds.
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set stage $::env(REFERENCE_STAGE)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS_FF)] { read_liberty $lib }
read_def $build/$stage.def
read_spef $build/$stage.spef

set ::clock_tree_built 1
read_sdc constraints/$design.sdc

set out [open $build/${stage}_reference.tcl.new w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set words [at_mean_arrival $clock]
    set at [lsearch $words -reference_pin]
    if {$at < 0} { error "no reference register for $clock" }
    set pin [get_full_name [lindex $words [expr {$at + 1}]]]
    puts $out [list set ::port_reference($clock) $pin]
    puts "$clock: [format %.1f [mean_clock_arrival $clock]] ps mean, reference $pin"
}
close $out
file rename -force $build/${stage}_reference.tcl.new $build/${stage}_reference.tcl
