include = "signoff/idx_partition.limits.toml"
design = "designs/idx_partition.json"

[files]
synth = "build/idx_partition/synth.v"
def = "build/idx_partition/final.def"
gds = "build/idx_partition/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/fakeram_256x128_model.sv"]

# Contexts that end partway through every partition, so that the bound scan
# skips positions beyond the context, with the partitions inside the top as in
# the main bench
[[extra_bench]]
top = "block_order_tb"
files = ["rtl/sync_cell.sv", "rtl/reset_sync.sv", "rtl/port_skid.sv", "rtl/stream_fifo.sv",
         "rtl/proj_intake.sv", "rtl/key_stream.sv", "rtl/threshold_net.sv", "rtl/result_merge.sv",
         "rtl/reg_port.sv", "rtl/reg_bridge.sv", "rtl/slice_regs.sv", "rtl/tropicbird_idx.sv",
         "tb/idx_reference_pkg.sv", "checks/block_order_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+order=partial"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan, stitches the chains after global placement and stitches them again, leaf by leaf, after the clock tree"

[[mode]]
name = "func"
sdc = ["constraints/idx_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idx_partition.sdc"]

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
names = ["preg_wdata[1]", "preg_wdata[2]", "preg_wdata[3]", "preg_wdata[4]", "preg_wdata[5]", "preg_wdata[6]",
         "preg_wdata[7]", "preg_wdata[8]", "preg_wdata[9]", "preg_wdata[10]", "preg_wdata[11]", "preg_wdata[12]",
         "preg_wdata[13]", "preg_wdata[14]", "preg_wdata[15]", "preg_wdata[16]", "preg_wdata[17]", "preg_wdata[18]",
         "preg_wdata[19]", "preg_wdata[20]", "preg_wdata[21]", "preg_wdata[22]", "preg_wdata[23]", "preg_wdata[24]",
         "preg_wdata[25]", "preg_wdata[26]", "preg_wdata[27]", "preg_wdata[28]", "preg_wdata[29]", "preg_wdata[30]",
         "preg_wdata[31]", "test_mode"]
reason = "the base's only writable partition register bit is P_CONTROL[0], so write data bits 1 to 31 are unread until the final drop's mask registers; the partition has no reset synchronizer for test_mode to bypass"
