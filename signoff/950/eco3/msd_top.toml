include = ["signoff/msd_top.limits.toml", "signoff/msd_top_power.toml"]
name = "msd_top-950-eco3"
design = "designs/950/eco3/msd_top.json"
patience = 4

[files]
synth = "build/950/eco3/msd_top/synth.v"
def = "build/950/eco3/msd_top/final.def"
gds = "build/950/eco3/msd_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/950/msd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/950/msd_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "msd_tile"
lef = "build/950/msd_tile/abstract/msd_tile.lef"
gds = "build/950/msd_tile/final.gds"
lib = { slow = "build/950/msd_tile/abstract/msd_tile_slow.lib", fast = "build/950/msd_tile/abstract/msd_tile_fast.lib", typical = "build/950/msd_tile/abstract/msd_tile_typical.lib" }
report = "build/950/signoff/msd_tile/report.json"

# scan ports in functional mode, 100 ps outside as the constraints set
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# A tile's scan input is rewired to the end of its top chain. With scan_en at 0
# it reaches only the unselected input of the tile's first scan mux, which the
# tile's own equivalence and RTL checks prove, so it is held in the top's.
[[inserted]]
hold = { scan_en = 0, "msd_tile/scan_in" = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the 17 scan chains are stitched by location after the first global placement, and each ends in its tile's scan input"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_regs.config_req", "u_control_regs.config_ack", "u_control_regs.status_req", "u_control_regs.status_ack"]
reason = "request and acknowledge of the two four-phase handshakes between the ring and core clocks"

[[crossing]]
scheme = "qualified"
from = ["u_control_regs.config_held", "u_control_regs.report_held"]
reason = "held configuration and status words, taken only once the synchronized request shows them stable"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "each reset pin enters two-flop synchronizers in both clock domains"

[[crossing]]
scheme = "static"
from = ["ring_id"]
reason = "the station number is a strap that never changes while the ring runs"

# the grade's period, beside the specification's limits
[[goal]]
figure = "period_ns"
max = 1.052

# the grade's clock tree, from the plan: mean arrival and skew at SS over the top's registers
[[goal]]
figure = "clock_latency_ns"
max = 0.420

[[goal]]
figure = "clock_skew_ns"
max = 0.060

# ECO 3 ON REVISION 02'S ROUTED TOP
# Cells, pins, outline, placement, clock tree and the power grid's layers stay
# as in ECO 1's layout. The sweep removes the gates that only the replaced
# cones fed, and the fill makes room for the new cells.
[frozen]
start = "build/950/eco1/msd_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
# The removed cells are the dead-cell list of the patch report
# (scripts/eco_cones.py), by the cone that they fed.
except = [
    # 2 gates of the old u_control_regs.config_core cone
    "_26345_", "_26348_",
    # 4 gates of the old u_control_regs.config_ring cone
    "_24499_", "_24500_", "_24502_", "_24503_",
]
reason = "the sweep removes the gates that fed only the replaced cones of MU bits 1:0 in u_control_regs.config_ring and config_core, once the registers take the cones of the patched netlist"

# ECO 3's own targets. The estimates come from the patch report of the
# synthesis diff: 8 cells added, and 39 nets that are new, gain or lose pins,
# or go with the swept cells. Each bound is twice its estimate.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "nets_rerouted"
max = 78

# Revision 02's clip count saturation, as ECO 1 signs it off.
[[extra_bench]]
top = "sat_count_tb"
files = ["eco/eco1/tests/sat_count_tb.sv", "build/950/eco3/src/tb/models/ICGx1_ASAP7_75t_L.sv"]
plusargs = [""]
