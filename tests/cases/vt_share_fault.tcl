# Small netlist that the Vt share check must fail: tclsh tests/cases/vt_share_fault.tcl OUT.v

# 40 SLVT cells in 100, two RVT cells and one SRAM-flavour cell, beside fill
# and tap cells that must not count
set counts {
    INVx2_ASAP7_75t_L 30
    NAND2xp5_ASAP7_75t_L 27
    INVx2_ASAP7_75t_SL 25
    NOR2x1_ASAP7_75t_SL 15
    BUFx2_ASAP7_75t_R 2
    INVx1_ASAP7_75t_SRAM 1
    FILLER_ASAP7_75t_SL 200
    TAPCELL_ASAP7_75t_L 10
}

set channel [open [lindex $argv 0] w]
puts $channel "module vt_share_fault (a, y);\n input a;\n output y;\n"
set index 0
dict for {master count} $counts {
    for {set copy 0} {$copy < $count} {incr copy} {
        if {[regexp {^(FILLER|TAPCELL)} $master]} {
            puts $channel " $master cell_$index ();"
        } else {
            puts $channel " $master cell_$index (.A(a),\n    .Y(y));"
        }
        incr index
    }
}
puts $channel "endmodule"
close $channel
