# The final drop's top, an ECO of the base's: the base's locked limits, its
# routed layout as the start, and the drop's own size
include = "signoff/tropicbird_idx.limits.toml"
design = "$drop/design.json"

# drop: the drop's build folder (make drop-...); base: the base's
[vars]
drop = "build/drop"
base = "build"

[files]
synth = "$drop/tropicbird_idx/synth.v"
def = "$drop/tropicbird_idx/final.def"
gds = "$drop/tropicbird_idx/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["$drop/src/rtl/fakeram_256x128_model.sv"]

[[macro]]
name = "idx_partition"
lef = "$drop/idx_partition/views/idx_partition.lef"
gds = "$drop/idx_partition/final.gds"
lib = { slow = "$drop/idx_partition/views/idx_partition_ss.lib", typical = "$drop/idx_partition/views/idx_partition_tt.lib", fast = "$drop/idx_partition/views/idx_partition_ff.lib" }

[frozen]
start = "$base/tropicbird_idx/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the drop adds no pins and keeps the top's outline and pin places, so that both revisions fit the same neighbours"

# Query time for set orders of the block scores, each run on one filled context
[[extra_bench]]
top = "block_order_tb"
files = ["$drop/src/tb/idx_reference_pkg.sv", "$drop/src/checks/block_order_tb.sv"]
plusargs = ["+order=all", "+order=packed"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan, stitches the chains after global placement and stitches them again, leaf by leaf, after the clock tree"

[[mode]]
name = "func"
sdc = ["$drop/src/constraints/tropicbird_idx.sdc"]

[[mode]]
name = "shift"
sdc = ["$drop/src/constraints/tropicbird_idx.sdc"]

# The scan and test ports idle in functional mode, on the spine's own budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.47]

[[allow]]
what = "constant_output"
names = ["res_data[11]", "res_data[12]", "res_data[13]", "res_data[14]", "res_data[15]"]
reason = "bits 15 to 11 of a result word are zero, as the interface document's result format defines them"

[[timing.offset]]
name = ["u_proj_intake.ready_q*", "u_proj_intake.head_valid_q*", "u_proj_intake.skid_valid_q*",
        "u_proj_intake.head_kind_q*", "u_proj_intake.head_index_q*", "u_proj_intake.head_data_q*",
        "u_proj_intake.skid_kind_q*", "u_proj_intake.skid_index_q*", "u_proj_intake.skid_data_q*"]
reason = "the projection capture flops and the proj_ready flop with the two valid flops that decide it hang on an early branch of the clk tree near the pin, so that proj_ready meets its pin budget and the capture flops meet hold against the pin"

[[allow]]
what = "latch"
names = ["u_proj_intake.lockup_*"]
reason = "lockup latches on the early clock branch pass the projection intake's head to the balanced tree half a period after the early edge, so that the crossing meets hold without delay cells"

# Crossings between clk and cfg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.ack_level_q", "u_reg_port.req_level_q"]
reason = "the register handshake's request and acknowledge levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.reg_write_q", "u_reg_port.reg_wdata_q", "u_reg_port.reg_addr_q"]
to = ["u_reg_bridge.acc_write_q", "u_reg_bridge.acc_wdata_q", "u_reg_bridge.acc_addr_q"]
reason = "the request's address, data and direction are held while the request level is high, and the clk side takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.ack_rdata_q"]
to = ["u_reg_port.reg_rdata_q"]
reason = "the read data is held while the acknowledge level is high, and the cfg_clk side takes it on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.stage1_q", "u_clk_reset.stage2_q", "u_clk_reset_in_cfg.stage1_q", "u_clk_reset_in_cfg.stage2_q"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through a synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.stage1_q", "u_cfg_reset.stage2_q", "u_cfg_reset_in_clk.stage1_q", "u_cfg_reset_in_clk.stage2_q"]
modes = ["func"]
reason = "cfg_rst_n is asserted asynchronously and released through a synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
to = ["rst_meta_q", "cfg_rst_meta_q", "clk_in_reset_meta_q", "cfg_in_reset_meta_q"]
modes = ["func"]
reason = "a reset synchronizer's output falls with its pin, so each one is sampled by a first flop (*_meta_q) and then by its distribution flop (rst_q, cfg_rst_q, clk_in_reset_q, cfg_in_reset_q), which is the second stage"

# The drop's size: 8% over the base's 17,385 synthesized cells (run 060),
# as the requirements size the drop. The plan adds about 350 cells here.
[[goal]]
figure = "synth_cells"
max = 18776

# Supply bumps on M9, as the specification's bump plan places them: VDD at
# x = 25 + 50i and y = 25 + 50j um (13 by 9), VSS 25 um east of each VDD
# bump. Each bump's 16 um pad lies on the M9 strap of its net and feeds it
# at three points, 6 um apart along the strap.
[power]
sources.VDD = [
    ["M9", 25.00, 19.0], ["M9", 25.00, 25.0], ["M9", 25.00, 31.0], ["M9", 25.00, 69.0], ["M9", 25.00, 75.0], ["M9", 25.00, 81.0],
    ["M9", 25.00, 119.0], ["M9", 25.00, 125.0], ["M9", 25.00, 131.0], ["M9", 25.00, 169.0], ["M9", 25.00, 175.0], ["M9", 25.00, 181.0],
    ["M9", 25.00, 219.0], ["M9", 25.00, 225.0], ["M9", 25.00, 231.0], ["M9", 25.00, 269.0], ["M9", 25.00, 275.0], ["M9", 25.00, 281.0],
    ["M9", 25.00, 319.0], ["M9", 25.00, 325.0], ["M9", 25.00, 331.0], ["M9", 25.00, 369.0], ["M9", 25.00, 375.0], ["M9", 25.00, 381.0],
    ["M9", 25.00, 419.0], ["M9", 25.00, 425.0], ["M9", 25.00, 431.0], ["M9", 75.00, 19.0], ["M9", 75.00, 25.0], ["M9", 75.00, 31.0],
    ["M9", 75.00, 69.0], ["M9", 75.00, 75.0], ["M9", 75.00, 81.0], ["M9", 75.00, 119.0], ["M9", 75.00, 125.0], ["M9", 75.00, 131.0],
    ["M9", 75.00, 169.0], ["M9", 75.00, 175.0], ["M9", 75.00, 181.0], ["M9", 75.00, 219.0], ["M9", 75.00, 225.0], ["M9", 75.00, 231.0],
    ["M9", 75.00, 269.0], ["M9", 75.00, 275.0], ["M9", 75.00, 281.0], ["M9", 75.00, 319.0], ["M9", 75.00, 325.0], ["M9", 75.00, 331.0],
    ["M9", 75.00, 369.0], ["M9", 75.00, 375.0], ["M9", 75.00, 381.0], ["M9", 75.00, 419.0], ["M9", 75.00, 425.0], ["M9", 75.00, 431.0],
    ["M9", 125.00, 19.0], ["M9", 125.00, 25.0], ["M9", 125.00, 31.0], ["M9", 125.00, 69.0], ["M9", 125.00, 75.0], ["M9", 125.00, 81.0],
    ["M9", 125.00, 119.0], ["M9", 125.00, 125.0], ["M9", 125.00, 131.0], ["M9", 125.00, 169.0], ["M9", 125.00, 175.0], ["M9", 125.00, 181.0],
    ["M9", 125.00, 219.0], ["M9", 125.00, 225.0], ["M9", 125.00, 231.0], ["M9", 125.00, 269.0], ["M9", 125.00, 275.0], ["M9", 125.00, 281.0],
    ["M9", 125.00, 319.0], ["M9", 125.00, 325.0], ["M9", 125.00, 331.0], ["M9", 125.00, 369.0], ["M9", 125.00, 375.0], ["M9", 125.00, 381.0],
    ["M9", 125.00, 419.0], ["M9", 125.00, 425.0], ["M9", 125.00, 431.0], ["M9", 175.00, 19.0], ["M9", 175.00, 25.0], ["M9", 175.00, 31.0],
    ["M9", 175.00, 69.0], ["M9", 175.00, 75.0], ["M9", 175.00, 81.0], ["M9", 175.00, 119.0], ["M9", 175.00, 125.0], ["M9", 175.00, 131.0],
    ["M9", 175.00, 169.0], ["M9", 175.00, 175.0], ["M9", 175.00, 181.0], ["M9", 175.00, 219.0], ["M9", 175.00, 225.0], ["M9", 175.00, 231.0],
    ["M9", 175.00, 269.0], ["M9", 175.00, 275.0], ["M9", 175.00, 281.0], ["M9", 175.00, 319.0], ["M9", 175.00, 325.0], ["M9", 175.00, 331.0],
    ["M9", 175.00, 369.0], ["M9", 175.00, 375.0], ["M9", 175.00, 381.0], ["M9", 175.00, 419.0], ["M9", 175.00, 425.0], ["M9", 175.00, 431.0],
    ["M9", 225.00, 19.0], ["M9", 225.00, 25.0], ["M9", 225.00, 31.0], ["M9", 225.00, 69.0], ["M9", 225.00, 75.0], ["M9", 225.00, 81.0],
    ["M9", 225.00, 119.0], ["M9", 225.00, 125.0], ["M9", 225.00, 131.0], ["M9", 225.00, 169.0], ["M9", 225.00, 175.0], ["M9", 225.00, 181.0],
    ["M9", 225.00, 219.0], ["M9", 225.00, 225.0], ["M9", 225.00, 231.0], ["M9", 225.00, 269.0], ["M9", 225.00, 275.0], ["M9", 225.00, 281.0],
    ["M9", 225.00, 319.0], ["M9", 225.00, 325.0], ["M9", 225.00, 331.0], ["M9", 225.00, 369.0], ["M9", 225.00, 375.0], ["M9", 225.00, 381.0],
    ["M9", 225.00, 419.0], ["M9", 225.00, 425.0], ["M9", 225.00, 431.0], ["M9", 275.00, 19.0], ["M9", 275.00, 25.0], ["M9", 275.00, 31.0],
    ["M9", 275.00, 69.0], ["M9", 275.00, 75.0], ["M9", 275.00, 81.0], ["M9", 275.00, 119.0], ["M9", 275.00, 125.0], ["M9", 275.00, 131.0],
    ["M9", 275.00, 169.0], ["M9", 275.00, 175.0], ["M9", 275.00, 181.0], ["M9", 275.00, 219.0], ["M9", 275.00, 225.0], ["M9", 275.00, 231.0],
    ["M9", 275.00, 269.0], ["M9", 275.00, 275.0], ["M9", 275.00, 281.0], ["M9", 275.00, 319.0], ["M9", 275.00, 325.0], ["M9", 275.00, 331.0],
    ["M9", 275.00, 369.0], ["M9", 275.00, 375.0], ["M9", 275.00, 381.0], ["M9", 275.00, 419.0], ["M9", 275.00, 425.0], ["M9", 275.00, 431.0],
    ["M9", 325.00, 19.0], ["M9", 325.00, 25.0], ["M9", 325.00, 31.0], ["M9", 325.00, 69.0], ["M9", 325.00, 75.0], ["M9", 325.00, 81.0],
    ["M9", 325.00, 119.0], ["M9", 325.00, 125.0], ["M9", 325.00, 131.0], ["M9", 325.00, 169.0], ["M9", 325.00, 175.0], ["M9", 325.00, 181.0],
    ["M9", 325.00, 219.0], ["M9", 325.00, 225.0], ["M9", 325.00, 231.0], ["M9", 325.00, 269.0], ["M9", 325.00, 275.0], ["M9", 325.00, 281.0],
    ["M9", 325.00, 319.0], ["M9", 325.00, 325.0], ["M9", 325.00, 331.0], ["M9", 325.00, 369.0], ["M9", 325.00, 375.0], ["M9", 325.00, 381.0],
    ["M9", 325.00, 419.0], ["M9", 325.00, 425.0], ["M9", 325.00, 431.0], ["M9", 375.00, 19.0], ["M9", 375.00, 25.0], ["M9", 375.00, 31.0],
    ["M9", 375.00, 69.0], ["M9", 375.00, 75.0], ["M9", 375.00, 81.0], ["M9", 375.00, 119.0], ["M9", 375.00, 125.0], ["M9", 375.00, 131.0],
    ["M9", 375.00, 169.0], ["M9", 375.00, 175.0], ["M9", 375.00, 181.0], ["M9", 375.00, 219.0], ["M9", 375.00, 225.0], ["M9", 375.00, 231.0],
    ["M9", 375.00, 269.0], ["M9", 375.00, 275.0], ["M9", 375.00, 281.0], ["M9", 375.00, 319.0], ["M9", 375.00, 325.0], ["M9", 375.00, 331.0],
    ["M9", 375.00, 369.0], ["M9", 375.00, 375.0], ["M9", 375.00, 381.0], ["M9", 375.00, 419.0], ["M9", 375.00, 425.0], ["M9", 375.00, 431.0],
    ["M9", 425.00, 19.0], ["M9", 425.00, 25.0], ["M9", 425.00, 31.0], ["M9", 425.00, 69.0], ["M9", 425.00, 75.0], ["M9", 425.00, 81.0],
    ["M9", 425.00, 119.0], ["M9", 425.00, 125.0], ["M9", 425.00, 131.0], ["M9", 425.00, 169.0], ["M9", 425.00, 175.0], ["M9", 425.00, 181.0],
    ["M9", 425.00, 219.0], ["M9", 425.00, 225.0], ["M9", 425.00, 231.0], ["M9", 425.00, 269.0], ["M9", 425.00, 275.0], ["M9", 425.00, 281.0],
    ["M9", 425.00, 319.0], ["M9", 425.00, 325.0], ["M9", 425.00, 331.0], ["M9", 425.00, 369.0], ["M9", 425.00, 375.0], ["M9", 425.00, 381.0],
    ["M9", 425.00, 419.0], ["M9", 425.00, 425.0], ["M9", 425.00, 431.0], ["M9", 475.00, 19.0], ["M9", 475.00, 25.0], ["M9", 475.00, 31.0],
    ["M9", 475.00, 69.0], ["M9", 475.00, 75.0], ["M9", 475.00, 81.0], ["M9", 475.00, 119.0], ["M9", 475.00, 125.0], ["M9", 475.00, 131.0],
    ["M9", 475.00, 169.0], ["M9", 475.00, 175.0], ["M9", 475.00, 181.0], ["M9", 475.00, 219.0], ["M9", 475.00, 225.0], ["M9", 475.00, 231.0],
    ["M9", 475.00, 269.0], ["M9", 475.00, 275.0], ["M9", 475.00, 281.0], ["M9", 475.00, 319.0], ["M9", 475.00, 325.0], ["M9", 475.00, 331.0],
    ["M9", 475.00, 369.0], ["M9", 475.00, 375.0], ["M9", 475.00, 381.0], ["M9", 475.00, 419.0], ["M9", 475.00, 425.0], ["M9", 475.00, 431.0],
    ["M9", 525.00, 19.0], ["M9", 525.00, 25.0], ["M9", 525.00, 31.0], ["M9", 525.00, 69.0], ["M9", 525.00, 75.0], ["M9", 525.00, 81.0],
    ["M9", 525.00, 119.0], ["M9", 525.00, 125.0], ["M9", 525.00, 131.0], ["M9", 525.00, 169.0], ["M9", 525.00, 175.0], ["M9", 525.00, 181.0],
    ["M9", 525.00, 219.0], ["M9", 525.00, 225.0], ["M9", 525.00, 231.0], ["M9", 525.00, 269.0], ["M9", 525.00, 275.0], ["M9", 525.00, 281.0],
    ["M9", 525.00, 319.0], ["M9", 525.00, 325.0], ["M9", 525.00, 331.0], ["M9", 525.00, 369.0], ["M9", 525.00, 375.0], ["M9", 525.00, 381.0],
    ["M9", 525.00, 419.0], ["M9", 525.00, 425.0], ["M9", 525.00, 431.0], ["M9", 575.00, 19.0], ["M9", 575.00, 25.0], ["M9", 575.00, 31.0],
    ["M9", 575.00, 69.0], ["M9", 575.00, 75.0], ["M9", 575.00, 81.0], ["M9", 575.00, 119.0], ["M9", 575.00, 125.0], ["M9", 575.00, 131.0],
    ["M9", 575.00, 169.0], ["M9", 575.00, 175.0], ["M9", 575.00, 181.0], ["M9", 575.00, 219.0], ["M9", 575.00, 225.0], ["M9", 575.00, 231.0],
    ["M9", 575.00, 269.0], ["M9", 575.00, 275.0], ["M9", 575.00, 281.0], ["M9", 575.00, 319.0], ["M9", 575.00, 325.0], ["M9", 575.00, 331.0],
    ["M9", 575.00, 369.0], ["M9", 575.00, 375.0], ["M9", 575.00, 381.0], ["M9", 575.00, 419.0], ["M9", 575.00, 425.0], ["M9", 575.00, 431.0],
    ["M9", 625.00, 19.0], ["M9", 625.00, 25.0], ["M9", 625.00, 31.0], ["M9", 625.00, 69.0], ["M9", 625.00, 75.0], ["M9", 625.00, 81.0],
    ["M9", 625.00, 119.0], ["M9", 625.00, 125.0], ["M9", 625.00, 131.0], ["M9", 625.00, 169.0], ["M9", 625.00, 175.0], ["M9", 625.00, 181.0],
    ["M9", 625.00, 219.0], ["M9", 625.00, 225.0], ["M9", 625.00, 231.0], ["M9", 625.00, 269.0], ["M9", 625.00, 275.0], ["M9", 625.00, 281.0],
    ["M9", 625.00, 319.0], ["M9", 625.00, 325.0], ["M9", 625.00, 331.0], ["M9", 625.00, 369.0], ["M9", 625.00, 375.0], ["M9", 625.00, 381.0],
    ["M9", 625.00, 419.0], ["M9", 625.00, 425.0], ["M9", 625.00, 431.0],
]
sources.VSS = [
    ["M9", 50.00, 19.0], ["M9", 50.00, 25.0], ["M9", 50.00, 31.0], ["M9", 50.00, 69.0], ["M9", 50.00, 75.0], ["M9", 50.00, 81.0],
    ["M9", 50.00, 119.0], ["M9", 50.00, 125.0], ["M9", 50.00, 131.0], ["M9", 50.00, 169.0], ["M9", 50.00, 175.0], ["M9", 50.00, 181.0],
    ["M9", 50.00, 219.0], ["M9", 50.00, 225.0], ["M9", 50.00, 231.0], ["M9", 50.00, 269.0], ["M9", 50.00, 275.0], ["M9", 50.00, 281.0],
    ["M9", 50.00, 319.0], ["M9", 50.00, 325.0], ["M9", 50.00, 331.0], ["M9", 50.00, 369.0], ["M9", 50.00, 375.0], ["M9", 50.00, 381.0],
    ["M9", 50.00, 419.0], ["M9", 50.00, 425.0], ["M9", 50.00, 431.0], ["M9", 100.00, 19.0], ["M9", 100.00, 25.0], ["M9", 100.00, 31.0],
    ["M9", 100.00, 69.0], ["M9", 100.00, 75.0], ["M9", 100.00, 81.0], ["M9", 100.00, 119.0], ["M9", 100.00, 125.0], ["M9", 100.00, 131.0],
    ["M9", 100.00, 169.0], ["M9", 100.00, 175.0], ["M9", 100.00, 181.0], ["M9", 100.00, 219.0], ["M9", 100.00, 225.0], ["M9", 100.00, 231.0],
    ["M9", 100.00, 269.0], ["M9", 100.00, 275.0], ["M9", 100.00, 281.0], ["M9", 100.00, 319.0], ["M9", 100.00, 325.0], ["M9", 100.00, 331.0],
    ["M9", 100.00, 369.0], ["M9", 100.00, 375.0], ["M9", 100.00, 381.0], ["M9", 100.00, 419.0], ["M9", 100.00, 425.0], ["M9", 100.00, 431.0],
    ["M9", 150.00, 19.0], ["M9", 150.00, 25.0], ["M9", 150.00, 31.0], ["M9", 150.00, 69.0], ["M9", 150.00, 75.0], ["M9", 150.00, 81.0],
    ["M9", 150.00, 119.0], ["M9", 150.00, 125.0], ["M9", 150.00, 131.0], ["M9", 150.00, 169.0], ["M9", 150.00, 175.0], ["M9", 150.00, 181.0],
    ["M9", 150.00, 219.0], ["M9", 150.00, 225.0], ["M9", 150.00, 231.0], ["M9", 150.00, 269.0], ["M9", 150.00, 275.0], ["M9", 150.00, 281.0],
    ["M9", 150.00, 319.0], ["M9", 150.00, 325.0], ["M9", 150.00, 331.0], ["M9", 150.00, 369.0], ["M9", 150.00, 375.0], ["M9", 150.00, 381.0],
    ["M9", 150.00, 419.0], ["M9", 150.00, 425.0], ["M9", 150.00, 431.0], ["M9", 200.00, 19.0], ["M9", 200.00, 25.0], ["M9", 200.00, 31.0],
    ["M9", 200.00, 69.0], ["M9", 200.00, 75.0], ["M9", 200.00, 81.0], ["M9", 200.00, 119.0], ["M9", 200.00, 125.0], ["M9", 200.00, 131.0],
    ["M9", 200.00, 169.0], ["M9", 200.00, 175.0], ["M9", 200.00, 181.0], ["M9", 200.00, 219.0], ["M9", 200.00, 225.0], ["M9", 200.00, 231.0],
    ["M9", 200.00, 269.0], ["M9", 200.00, 275.0], ["M9", 200.00, 281.0], ["M9", 200.00, 319.0], ["M9", 200.00, 325.0], ["M9", 200.00, 331.0],
    ["M9", 200.00, 369.0], ["M9", 200.00, 375.0], ["M9", 200.00, 381.0], ["M9", 200.00, 419.0], ["M9", 200.00, 425.0], ["M9", 200.00, 431.0],
    ["M9", 250.00, 19.0], ["M9", 250.00, 25.0], ["M9", 250.00, 31.0], ["M9", 250.00, 69.0], ["M9", 250.00, 75.0], ["M9", 250.00, 81.0],
    ["M9", 250.00, 119.0], ["M9", 250.00, 125.0], ["M9", 250.00, 131.0], ["M9", 250.00, 169.0], ["M9", 250.00, 175.0], ["M9", 250.00, 181.0],
    ["M9", 250.00, 219.0], ["M9", 250.00, 225.0], ["M9", 250.00, 231.0], ["M9", 250.00, 269.0], ["M9", 250.00, 275.0], ["M9", 250.00, 281.0],
    ["M9", 250.00, 319.0], ["M9", 250.00, 325.0], ["M9", 250.00, 331.0], ["M9", 250.00, 369.0], ["M9", 250.00, 375.0], ["M9", 250.00, 381.0],
    ["M9", 250.00, 419.0], ["M9", 250.00, 425.0], ["M9", 250.00, 431.0], ["M9", 300.00, 19.0], ["M9", 300.00, 25.0], ["M9", 300.00, 31.0],
    ["M9", 300.00, 69.0], ["M9", 300.00, 75.0], ["M9", 300.00, 81.0], ["M9", 300.00, 119.0], ["M9", 300.00, 125.0], ["M9", 300.00, 131.0],
    ["M9", 300.00, 169.0], ["M9", 300.00, 175.0], ["M9", 300.00, 181.0], ["M9", 300.00, 219.0], ["M9", 300.00, 225.0], ["M9", 300.00, 231.0],
    ["M9", 300.00, 269.0], ["M9", 300.00, 275.0], ["M9", 300.00, 281.0], ["M9", 300.00, 319.0], ["M9", 300.00, 325.0], ["M9", 300.00, 331.0],
    ["M9", 300.00, 369.0], ["M9", 300.00, 375.0], ["M9", 300.00, 381.0], ["M9", 300.00, 419.0], ["M9", 300.00, 425.0], ["M9", 300.00, 431.0],
    ["M9", 350.00, 19.0], ["M9", 350.00, 25.0], ["M9", 350.00, 31.0], ["M9", 350.00, 69.0], ["M9", 350.00, 75.0], ["M9", 350.00, 81.0],
    ["M9", 350.00, 119.0], ["M9", 350.00, 125.0], ["M9", 350.00, 131.0], ["M9", 350.00, 169.0], ["M9", 350.00, 175.0], ["M9", 350.00, 181.0],
    ["M9", 350.00, 219.0], ["M9", 350.00, 225.0], ["M9", 350.00, 231.0], ["M9", 350.00, 269.0], ["M9", 350.00, 275.0], ["M9", 350.00, 281.0],
    ["M9", 350.00, 319.0], ["M9", 350.00, 325.0], ["M9", 350.00, 331.0], ["M9", 350.00, 369.0], ["M9", 350.00, 375.0], ["M9", 350.00, 381.0],
    ["M9", 350.00, 419.0], ["M9", 350.00, 425.0], ["M9", 350.00, 431.0], ["M9", 400.00, 19.0], ["M9", 400.00, 25.0], ["M9", 400.00, 31.0],
    ["M9", 400.00, 69.0], ["M9", 400.00, 75.0], ["M9", 400.00, 81.0], ["M9", 400.00, 119.0], ["M9", 400.00, 125.0], ["M9", 400.00, 131.0],
    ["M9", 400.00, 169.0], ["M9", 400.00, 175.0], ["M9", 400.00, 181.0], ["M9", 400.00, 219.0], ["M9", 400.00, 225.0], ["M9", 400.00, 231.0],
    ["M9", 400.00, 269.0], ["M9", 400.00, 275.0], ["M9", 400.00, 281.0], ["M9", 400.00, 319.0], ["M9", 400.00, 325.0], ["M9", 400.00, 331.0],
    ["M9", 400.00, 369.0], ["M9", 400.00, 375.0], ["M9", 400.00, 381.0], ["M9", 400.00, 419.0], ["M9", 400.00, 425.0], ["M9", 400.00, 431.0],
    ["M9", 450.00, 19.0], ["M9", 450.00, 25.0], ["M9", 450.00, 31.0], ["M9", 450.00, 69.0], ["M9", 450.00, 75.0], ["M9", 450.00, 81.0],
    ["M9", 450.00, 119.0], ["M9", 450.00, 125.0], ["M9", 450.00, 131.0], ["M9", 450.00, 169.0], ["M9", 450.00, 175.0], ["M9", 450.00, 181.0],
    ["M9", 450.00, 219.0], ["M9", 450.00, 225.0], ["M9", 450.00, 231.0], ["M9", 450.00, 269.0], ["M9", 450.00, 275.0], ["M9", 450.00, 281.0],
    ["M9", 450.00, 319.0], ["M9", 450.00, 325.0], ["M9", 450.00, 331.0], ["M9", 450.00, 369.0], ["M9", 450.00, 375.0], ["M9", 450.00, 381.0],
    ["M9", 450.00, 419.0], ["M9", 450.00, 425.0], ["M9", 450.00, 431.0], ["M9", 500.00, 19.0], ["M9", 500.00, 25.0], ["M9", 500.00, 31.0],
    ["M9", 500.00, 69.0], ["M9", 500.00, 75.0], ["M9", 500.00, 81.0], ["M9", 500.00, 119.0], ["M9", 500.00, 125.0], ["M9", 500.00, 131.0],
    ["M9", 500.00, 169.0], ["M9", 500.00, 175.0], ["M9", 500.00, 181.0], ["M9", 500.00, 219.0], ["M9", 500.00, 225.0], ["M9", 500.00, 231.0],
    ["M9", 500.00, 269.0], ["M9", 500.00, 275.0], ["M9", 500.00, 281.0], ["M9", 500.00, 319.0], ["M9", 500.00, 325.0], ["M9", 500.00, 331.0],
    ["M9", 500.00, 369.0], ["M9", 500.00, 375.0], ["M9", 500.00, 381.0], ["M9", 500.00, 419.0], ["M9", 500.00, 425.0], ["M9", 500.00, 431.0],
    ["M9", 550.00, 19.0], ["M9", 550.00, 25.0], ["M9", 550.00, 31.0], ["M9", 550.00, 69.0], ["M9", 550.00, 75.0], ["M9", 550.00, 81.0],
    ["M9", 550.00, 119.0], ["M9", 550.00, 125.0], ["M9", 550.00, 131.0], ["M9", 550.00, 169.0], ["M9", 550.00, 175.0], ["M9", 550.00, 181.0],
    ["M9", 550.00, 219.0], ["M9", 550.00, 225.0], ["M9", 550.00, 231.0], ["M9", 550.00, 269.0], ["M9", 550.00, 275.0], ["M9", 550.00, 281.0],
    ["M9", 550.00, 319.0], ["M9", 550.00, 325.0], ["M9", 550.00, 331.0], ["M9", 550.00, 369.0], ["M9", 550.00, 375.0], ["M9", 550.00, 381.0],
    ["M9", 550.00, 419.0], ["M9", 550.00, 425.0], ["M9", 550.00, 431.0], ["M9", 600.00, 19.0], ["M9", 600.00, 25.0], ["M9", 600.00, 31.0],
    ["M9", 600.00, 69.0], ["M9", 600.00, 75.0], ["M9", 600.00, 81.0], ["M9", 600.00, 119.0], ["M9", 600.00, 125.0], ["M9", 600.00, 131.0],
    ["M9", 600.00, 169.0], ["M9", 600.00, 175.0], ["M9", 600.00, 181.0], ["M9", 600.00, 219.0], ["M9", 600.00, 225.0], ["M9", 600.00, 231.0],
    ["M9", 600.00, 269.0], ["M9", 600.00, 275.0], ["M9", 600.00, 281.0], ["M9", 600.00, 319.0], ["M9", 600.00, 325.0], ["M9", 600.00, 331.0],
    ["M9", 600.00, 369.0], ["M9", 600.00, 375.0], ["M9", 600.00, 381.0], ["M9", 600.00, 419.0], ["M9", 600.00, 425.0], ["M9", 600.00, 431.0],
    ["M9", 650.00, 19.0], ["M9", 650.00, 25.0], ["M9", 650.00, 31.0], ["M9", 650.00, 69.0], ["M9", 650.00, 75.0], ["M9", 650.00, 81.0],
    ["M9", 650.00, 119.0], ["M9", 650.00, 125.0], ["M9", 650.00, 131.0], ["M9", 650.00, 169.0], ["M9", 650.00, 175.0], ["M9", 650.00, 181.0],
    ["M9", 650.00, 219.0], ["M9", 650.00, 225.0], ["M9", 650.00, 231.0], ["M9", 650.00, 269.0], ["M9", 650.00, 275.0], ["M9", 650.00, 281.0],
    ["M9", 650.00, 319.0], ["M9", 650.00, 325.0], ["M9", 650.00, 331.0], ["M9", 650.00, 369.0], ["M9", 650.00, 375.0], ["M9", 650.00, 381.0],
    ["M9", 650.00, 419.0], ["M9", 650.00, 425.0], ["M9", 650.00, 431.0],
]
