include = ["signoff/msd_top.limits.toml", "signoff/msd_top_power.toml"]
name = "msd_top-950-eco1"
design = "designs/950/eco1/msd_top.json"
patience = 4

[files]
synth = "build/950/eco1/msd_top/synth.v"
def = "build/950/eco1/msd_top/final.def"
gds = "build/950/eco1/msd_top/final.gds"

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

# ECO 1 ON THE RELEASED TOP
# Cells, pins, outline, placement, clock tree and the power grid's layers stay
# as released. The sweep removes the gates that only the replaced cones fed,
# and the fill makes room for the new cells.
[frozen]
start = "build/950/msd_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
# The removed cells are the dead-cell list of the patch report
# (scripts/eco_cones.py), by the cone that they fed.
except = [
    # 81 gates of the old u_lms.st_sat_count cone
    "_25535_", "_25537_", "_25540_", "_25541_", "_25552_", "_25580_",
    "_25588_", "_25589_", "_25591_", "_25593_", "_25594_", "_25598_",
    "_25599_", "_25610_", "_25618_", "_25619_", "_25622_", "_25627_",
    "load_slew17031", "load_slew17032", "load_slew17033", "load_slew17034", "rebuffer12256", "rebuffer13877",
    "rebuffer13878", "rebuffer16172", "remap20605", "remap20862", "remap20863", "remap20888",
    "remap20973", "remap20985", "remap21000", "remap21001", "remap21002", "remap21009",
    "remap21013", "remap21016", "remap21017", "remap31150", "remap31510", "remap31609",
    "remap31610", "remap31719", "remap31770", "remap31771", "remap31772", "remap31773",
    "remap31774", "remap31777", "remap31778", "remap31781", "remap31782", "remap31785",
    "remap31786", "remap31787", "remap31788", "remap31789", "remap31790", "remap31796",
    "remap31797", "remap31798", "remap31948", "remap31949", "remap31977", "remap31983",
    "remap31984", "remap32028", "remap32029", "remap32030", "remap32031", "remap32032",
    "remap32033", "remap32034", "remap32035", "remap32036", "remap32037", "remap32155",
    "remap32158", "remap32159", "remap32160",
    # 14 gates of the old u_ring_station.ring_out_data cone
    "_24147_", "_24151_", "_24152_", "_24153_", "_24161_", "_24162_",
    "_24163_", "_24164_", "_24165_", "_24169_", "_24170_", "rebuffer15884",
    "rebuffer15885", "rebuffer15927",
]
reason = "the sweep removes the gates that fed only the replaced cones of u_lms.st_sat_count and u_ring_station.ring_out_data, once the registers take the cones of the patched netlist"

# ECO 1's own targets. The estimates come from the patch report of the
# synthesis diff: 154 cells added, and 454 nets that are new, gain or lose
# pins, or go with the swept cells. Each bound is twice its estimate.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 308

[[goal]]
figure = "nets_rerouted"
max = 908

# The clip count's saturation is tested at the LMS unit, since full traffic
# needs about 2.4 million cycles to clip 65,535 times.
[[extra_bench]]
top = "sat_count_tb"
files = ["eco/eco1/tests/sat_count_tb.sv", "build/950/eco1/src/tb/models/ICGx1_ASAP7_75t_L.sv"]
plusargs = [""]
