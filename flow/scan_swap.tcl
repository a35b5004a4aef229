# Scan insertion, part one: every plain flop becomes a scan flop
# DFFHQNx<n> and SDFHx<n> share D, CLK and QN, so the swap keeps the function
# with SE low. Synchronizer flops stay plain. SI is stitched after global
# placement, by location.
source flow/load.tcl
read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_skip { if {[string match $pattern $name]} { set skip 1 } }
    if {$skip} {
        lappend kept $name
        continue
    }

    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

set report [open $reports/scan_swap.txt w]
puts $report "flops swapped             $swapped"
puts $report "flops kept plain          [llength $kept]"
foreach name [lsort $kept] { puts $report "  $name" }
close $report
puts "scan swap: $swapped flops, [llength $kept] kept plain"

write_db $build/scan_swap.odb
write_def $build/scan_swap.def
