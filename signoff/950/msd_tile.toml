include = "signoff/msd_tile.limits.toml"
name = "msd_tile-950"
design = "designs/950/msd_tile.json"

[files]
synth = "build/950/msd_tile/synth.v"
def = "build/950/msd_tile/final.def"
gds = "build/950/msd_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/950/msd_tile_func.sdc"]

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

# tile port budgets from the plan: 626 ps outside on inputs, 676 ps on outputs
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.626]
output_ns = [0.0, 0.676]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# the grade's period, beside the specification's limits
[[goal]]
figure = "period_ns"
max = 1.052
