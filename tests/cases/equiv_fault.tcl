# Netlist with one gate changed: the first two-input AND becomes an OR
lassign $argv good bad

set input [open $good]
set text [read $input]
close $input

if {![regexp -indices -line {^ *AND2x2_ASAP7_75t_(?:L|SL|R) +(\S+) } $text match name]} {
    puts stderr "no two-input AND in $good"
    exit 1
}
set instance [string range $text {*}$name]
set line [string range $text {*}$match]
set text [string replace $text {*}$match [string map {AND2x2 OR2x2} $line]]

set output [open $bad w]
puts -nonewline $output $text
close $output
puts "$instance: AND2x2 replaced by OR2x2"
