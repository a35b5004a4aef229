# tropicbird_idx settings, by stage

# Floorplan
# Eight partitions in two rows of four, with the spine between the rows
# holding all of the top's cells. The die is 3:2.
set outline rows
set partition_master idx_partition
set partition_columns 4
set partition_order(bottom) {u_part0 u_part1 u_part2 u_part3}
set partition_order(top) {u_part4 u_part5 u_part6 u_part7}
set channel 10.0
set edge_space 10.0
set aspect 1.5
set macro_grid 0.432
set core_margin 1.08
set site asap7sc7p5t
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 1.08

# Pins: {edge layer pitch anchor place order}, each list in rising
# coordinate. The clock enters on the spine's centre line, the fabric's
# stream rises over the bottom row from the south edge, and the register
# port and scan come down over the top row from the north edge.
set pin_groups {
    {west M6 0.128 clk spine {
        rst_n proj_valid proj_ready proj_kind proj_index[0:17]
        proj_data[0:127] clk proj_data[128:255]
    }}
    {south M7 0.128 mem_key_data[512] centre {
        mem_req_valid mem_req_ready mem_req_block[0:10] mem_req_beat[0:3]
        mem_key_valid mem_key_ready mem_key_data[0:1023]
    }}
    {east M6 0.128 res_data[16] spine {
        res_valid res_ready res_last res_data[0:31]
    }}
    {north M7 0.128 cfg_clk centre {
        scan_en test_mode scan_in[0:36] scan_out[0:36]
        cfg_rst_n cfg_clk reg_req reg_write reg_addr[0:9] reg_wdata[0:31] reg_ack reg_rdata[0:31]
    }}
}

# Power grid
# Rails and M5/M6 straps feed the spine; an M8/M9 mesh over the whole die
# feeds the spine's straps and drops onto the partitions' M6 supply pins.
set rail_width 0.018
set straps {
    {M5 0.12 0.072 5.4 0.3}
    {M6 0.288 0.096 5.4 0.513}
    {M8 1.6 1.6 20.0 5.0}
    {M9 1.6 1.6 20.0 5.0}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M9} {M8 M9}}
set supply_pin_layer M9
set macro_cells idx_partition
set macro_connects {{M6 M9}}

# Scan: chains by clock, numbered as the scan ports
set scan_chains {clk {32 33 34 35} cfg_clk {36}}
set scan_columns 8
set scan_skip {*meta_q* *sync_q*}
set scan_inverter INVx2_ASAP7_75t_L

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* ICG*}
set place_density 0.60
set setup_margin 0
