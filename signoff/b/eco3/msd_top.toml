include = ["signoff/msd_top.limits.toml", "signoff/msd_top_power.toml"]
name = "msd_top-b-eco3"
design = "designs/b/eco3/msd_top.json"
patience = 4

[files]
synth = "build/b/eco3/msd_top/synth.v"
def = "build/b/eco3/msd_top/final.def"
gds = "build/b/eco3/msd_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/msd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msd_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/b/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/b/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "msd_tile"
lef = "build/b/msd_tile/abstract/msd_tile.lef"
gds = "build/b/msd_tile/final.gds"
lib = { slow = "build/b/msd_tile/abstract/msd_tile_slow.lib", fast = "build/b/msd_tile/abstract/msd_tile_fast.lib", typical = "build/b/msd_tile/abstract/msd_tile_typical.lib" }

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

# ECO 3 ON REVISION 03'S ROUTED TOP
# A metal-only change on ECO 2's layout: every cell stays in its place (the
# base layers are compared as well), and the wires, vias and fill from V7 up
# are revision 03's.
[frozen]
start = "build/b/eco2/msd_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "ECO 3 rewires free spare cells of base B and routes only the nets that gain or lose a pin, on M2 to M7"

# ECO 3's own targets. The estimate comes from the patch report: 14 nets
# that are new, gain or lose a pin, or are tie nets that lose one.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 28

# Revision 03's clip count under the freeze, as ECO 2 signs it off.
[[extra_bench]]
top = "sat_freeze_tb"
files = ["eco/eco2/tests/sat_freeze_tb.sv", "build/b/eco3/src/tb/models/ICGx1_ASAP7_75t_L.sv"]
plusargs = [""]

[[extra_bench]]
top = "msd_top_tb"
files = ["build/b/eco3/src/tb/models/ICGx1_ASAP7_75t_L.sv", "build/b/eco3/src/tb/models/fakeram_256x128.v",
    "build/b/eco3/src/tb/models/fakeram_256x64.v", "build/b/eco3/src/tb/ring_driver.sv", "build/b/eco3/src/tb/msd_top_tb.sv"]
plusargs = ["+test=freeze_clear"]
