include = ["signoff/msd_top.limits.toml", "signoff/msd_top_power.toml"]
name = "msd_top-eco1"
design = "designs/eco1/msd_top.json"
patience = 4

[files]
synth = "build/eco1/msd_top/synth.v"
def = "build/eco1/msd_top/final.def"
gds = "build/eco1/msd_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/msd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msd_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "msd_tile"
lef = "build/msd_tile/abstract/msd_tile.lef"
gds = "build/msd_tile/final.gds"
lib = { slow = "build/msd_tile/abstract/msd_tile_slow.lib", fast = "build/msd_tile/abstract/msd_tile_fast.lib", typical = "build/msd_tile/abstract/msd_tile_typical.lib" }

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

# ECO 1 ON THE RELEASED TOP
# Cells, pins, outline, placement, clock tree and the power grid's layers stay
# as released. The sweep removes the gates that only the replaced cones fed,
# and the fill makes room for the new cells.
[frozen]
start = "build/msd_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
# The removed cells are the dead-cell list of the patch report
# (scripts/eco_cones.py), by the cone that they fed.
except = [
    # 50 gates of the old u_lms.st_sat_count cone
    "_24931_", "_24936_", "_24983_", "_25006_", "_25007_", "_25008_",
    "_25010_", "_25023_", "_25024_", "_25025_", "_25026_", "_25027_",
    "_25030_", "_25031_", "_25033_", "_25034_", "_25035_", "_25048_",
    "_25049_", "_25051_", "_25052_", "_25057_", "_25058_", "_25060_",
    "_25061_", "_25062_", "_25064_", "_25065_", "_25067_", "_25068_",
    "_25069_", "_25071_", "_25072_", "_25074_", "_25075_", "_25077_",
    "_25078_", "_25080_", "_25082_", "_25084_", "_25085_", "_25086_",
    "_25087_", "_25088_", "_25089_", "_25090_", "rebuffer13549", "rebuffer13638",
    "rebuffer13652", "remap19323",
    # 13 gates of the old u_ring_station.ring_out_data cone
    "_24157_", "_24168_", "_24169_", "_24170_", "_24185_", "_24186_",
    "_24187_", "_24188_", "_24189_", "_24194_", "_24195_", "rebuffer15576",
    "rebuffer15605",
]
reason = "the sweep removes the gates that fed only the replaced cones of u_lms.st_sat_count and u_ring_station.ring_out_data, once the registers take the cones of the patched netlist"

# ECO 1's own targets. The estimates come from the patch report of the
# synthesis diff: 93 cells added, and 325 nets that are new, gain or lose
# pins, or go with the swept cells. Each bound is twice its estimate.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 186

[[goal]]
figure = "nets_rerouted"
max = 650

# The clip count's saturation is tested at the LMS unit, since full traffic
# needs about 2.4 million cycles to clip 65,535 times.
[[extra_bench]]
top = "sat_count_tb"
files = ["eco/eco1/tests/sat_count_tb.sv", "build/eco1/src/tb/models/ICGx1_ASAP7_75t_L.sv"]
plusargs = [""]
