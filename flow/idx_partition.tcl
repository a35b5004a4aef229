# idx_partition settings, by stage

# Floorplan
# The side is computed from the netlist until the RTL is frozen, and then
# written here so that it never moves.
set outline square
set side {}
set utilization 0.50
set core_margin 1.08
set site asap7sc7p5t
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 1.08

# SRAMs: two facing pairs in the south corners, pins towards each pair's channel
set sram_master fakeram_256x128
set sram_channel 15.12

# Pins on the north edge, facing the spine: {edge layer pitch anchor place
# order}. Each list runs west to east, and its anchor sits at the given place,
# so the clock is in the middle of the edge and the key and command buses are
# centred over the key buffer and lanes.
set pin_groups {
    {north M5 0.096 clk centre {
        thr_valid thr_seq thr_score[0:15]
        root_valid root_seq root_score[0:15]
        key_data[0:511] clk key_data[512:1023]
        key_valid fetch_valid fetch_beat[0:3] fetch_block[0:10]
        query_done drain_credit drain_valid drain_end drain_score[0:15] drain_block[0:10]
    }}
    {north M3 0.144 cmd_data[128] centre {
        scan_in[0:3] scan_out[0:3] scan_en test_mode rst_in part_id[0:2]
        preg_valid preg_write preg_addr[0:5] preg_wdata[0:31]
        cmd_credit cmd_valid cmd_kind cmd_seq cmd_index[0:17]
        cmd_data[0:255]
        preg_rvalid preg_rdata[0:31]
    }}
}

# Power grid
# Straps: {layer width spacing pitch offset}. The SRAMs' M4 supply pins meet
# the M5 straps that cross them.
set rail_width 0.018
set straps {
    {M5 0.12 0.072 5.4 0.3}
    {M6 0.288 0.096 5.4 0.513}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
set supply_pin_layer M6
set macro_cells fakeram_256x128
set macro_connects {{M4 M5}}

# Scan
set scan_chains {clk {0 1 2 3}}
set scan_columns 8
set scan_skip {*meta_q* *sync_q*}
set scan_inverter INVx2_ASAP7_75t_L

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* ICG*}
set place_density 0.60
set setup_margin 0
