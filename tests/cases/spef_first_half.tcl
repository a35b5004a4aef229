# SPEF file with only the first half of its nets, which the flat timing
# check must report: tclsh tests/cases/spef_first_half.tcl GOOD.spef HALF.spef

lassign $argv good half

set input [open $good r]
set nets 0
while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} { incr nets }
}
close $input
if {$nets < 2} { error "$good holds $nets nets" }

set input [open $good r]
set output [open $half w]
set seen 0
while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line] && [incr seen] > $nets / 2} break
    puts $output $line
}
close $input
close $output
puts "kept [expr {$nets / 2}] of $nets nets"
