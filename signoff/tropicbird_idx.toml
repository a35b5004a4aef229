include = "signoff/tropicbird_idx.limits.toml"
design = "design.json"

[files]
synth = "build/tropicbird_idx/synth.v"
def = "build/tropicbird_idx/final.def"
gds = "build/tropicbird_idx/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/fakeram_256x128_model.sv"]

[[macro]]
name = "idx_partition"
lef = "build/idx_partition/views/idx_partition.lef"
gds = "build/idx_partition/final.gds"
lib = { slow = "build/idx_partition/views/idx_partition_ss.lib", typical = "build/idx_partition/views/idx_partition_tt.lib", fast = "build/idx_partition/views/idx_partition_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

[[mode]]
name = "func"
sdc = ["constraints/tropicbird_idx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tropicbird_idx.sdc"]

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
