include = "signoff/msd_tile.limits.toml"
name = "msd_tile-b"
design = "designs/b/msd_tile.json"

[files]
synth = "build/b/msd_tile/synth.v"
def = "build/b/msd_tile/final.def"
gds = "build/b/msd_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/msd_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msd_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched by location after the first global placement"

[power]
workload = "test=back_to_back"

# tile port budgets from the plan: 750 ps outside on inputs, 800 ps on outputs
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
