include = "signoff/idx_partition.limits.toml"
design = "designs/idx_partition.json"

[files]
synth = "build/idx_partition/synth.v"
def = "build/idx_partition/final.def"
gds = "build/idx_partition/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/fakeram_256x128_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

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
