# Synthesis of one level, driven by the make flow's environment
set top      $::env(SYNTH_TOP)
set reports  $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# Slow-corner libraries, macros last
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }

# DFFHQx4 has no scan twin, and the flow swaps flops for scan flops itself.
# Clock gates are instantiated by the RTL, so none are inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDF* ICG*}

read_rtl -top $top {*}$::env(SYNTH_RTL)
foreach box $::env(SYNTH_BLACKBOXES) { read_rtl -blackbox $box }

# Registers keep their names and polarity so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
