# The final drop's partition, an ECO of the base's: the base's locked limits,
# its routed layout as the start, and the drop's own size
include = "signoff/idx_partition.limits.toml"
design = "$drop/designs/idx_partition.json"

# drop: the drop's build folder (make drop-...); base: the base's
[vars]
drop = "build/drop"
base = "build"

[files]
synth = "$drop/idx_partition/synth.v"
def = "$drop/idx_partition/final.def"
gds = "$drop/idx_partition/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["$drop/src/rtl/fakeram_256x128_model.sv"]

[frozen]
start = "$base/idx_partition/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the drop adds no pins and keeps the partition's outline and pin places, so that both revisions fit one top floorplan"

# Contexts that end partway through every partition, so that the bound scan
# skips positions beyond the context, with the partitions inside the top as in
# the main bench
[[extra_bench]]
top = "block_order_tb"
files = ["$drop/src/rtl/sync_cell.sv", "$drop/src/rtl/reset_sync.sv", "$drop/src/rtl/port_skid.sv",
         "$drop/src/rtl/stream_fifo.sv", "$drop/src/rtl/proj_intake.sv", "$drop/src/rtl/key_stream.sv",
         "$drop/src/rtl/threshold_net.sv", "$drop/src/rtl/result_merge.sv", "$drop/src/rtl/reg_port.sv",
         "$drop/src/rtl/reg_bridge.sv", "$drop/src/rtl/slice_regs.sv", "$drop/src/rtl/tropicbird_idx.sv",
         "$drop/src/tb/idx_reference_pkg.sv", "$drop/src/checks/block_order_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+order=partial"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan, stitches the chains after global placement and stitches them again, leaf by leaf, after the clock tree"

[[mode]]
name = "func"
sdc = ["$drop/src/constraints/idx_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["$drop/src/constraints/idx_partition.sdc"]

# Port budgets of the partition, as its constraints derive them (40% of the period)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.4704]
output_ns = [0.0, 0.4704]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer for test_mode to bypass"

# The drop's size: the requirements' 8% over the base's 48,382 synthesized
# cells, as the specification's section Size sizes it
[[goal]]
figure = "synth_cells"
max = 52250

# Standard cells and taps over the core outside the SRAMs, the
# specification's utilization, recorded for the routed layout
[[goal]]
figure = "routed_utilization_pct"
value = "(utilisation_pct * core_area_um2 / 100 - macro_area_um2) / (core_area_um2 - macro_area_um2) * 100"
