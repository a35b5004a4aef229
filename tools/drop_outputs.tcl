# Copy of a flat netlist whose named outputs become inner wires
# usage: tclsh drop_outputs.tcl NETLIST COPY PORT..
set ports [lassign $argv netlist copy]

set input [open $netlist]
set text [read $input]
close $input

if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> list]} {
    puts stderr "$netlist: no module header"
    exit 1
}
set kept {}
foreach name [split [string range $text {*}$list] ,] {
    if {[string trim $name] ni $ports} { lappend kept $name }
}
set text [string replace $text {*}$list [join $kept ,]]

foreach port $ports {
    set pattern "\\n(\\s*)output(\\s+(\\\[\[^\\\]\]*\\\]\\s*)?)$port;"
    if {![regsub $pattern $text "\n\\1wire\\2$port;" text]} {
        puts stderr "$netlist: no output $port"
        exit 1
    }
}

set output [open $copy w]
puts -nonewline $output $text
close $output
