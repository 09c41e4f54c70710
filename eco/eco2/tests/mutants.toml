# Mutants of the lines that ECO 2 changes (eco/eco2/rtl.patch), for
# scripts/eco_mutants.py. Each one makes a single textual change to the
# patched copy of one RTL file, and the bench named must fail on it.

design = "designs/b/eco2/msd_top.json"
config = "signoff/b/eco2/msd_top.toml"

# SAT_COUNT under the freeze: the clear, its condition and its value.

[[mutant]]
name = "clear_dropped"
file = "rtl/lms_update.sv"
from = "    if (block_freeze)\n      st_sat_count <= 16'd0;"
to = "    if (1'b0)\n      st_sat_count <= 16'd0;"
bench = "sat_freeze_tb"

[[mutant]]
name = "clear_inverted"
file = "rtl/lms_update.sv"
from = "    if (block_freeze)\n      st_sat_count <= 16'd0;"
to = "    if (!block_freeze)\n      st_sat_count <= 16'd0;"
bench = "sat_freeze_tb"

[[mutant]]
name = "clear_to_one"
file = "rtl/lms_update.sv"
from = "    if (block_freeze)\n      st_sat_count <= 16'd0;"
to = "    if (block_freeze)\n      st_sat_count <= 16'd1;"
bench = "sat_freeze_tb"

[[mutant]]
name = "clear_on_step_freeze"
file = "rtl/lms_update.sv"
from = "    if (block_freeze)\n      st_sat_count <= 16'd0;"
to = "    if (step_freeze)\n      st_sat_count <= 16'd0;"
bench = "sat_freeze_tb"

[[mutant]]
name = "clear_held_only"
file = "rtl/lms_update.sv"
from = "    if (block_freeze)\n      st_sat_count <= 16'd0;"
to = "    if (block_freeze && !clipped)\n      st_sat_count <= 16'd0;"
bench = "sat_freeze_tb"

[[mutant]]
name = "clear_in_top_bench"
file = "rtl/lms_update.sv"
from = "    if (block_freeze)\n      st_sat_count <= 16'd0;"
to = "    if (1'b0)\n      st_sat_count <= 16'd0;"
bench = "msd_top_tb"
plusargs = ["+test=freeze_clear"]

# ID: the version byte's changed bit.

[[mutant]]
name = "id_revision_02"
file = "rtl/control_regs.sv"
from = "DESIGN_ID         = 32'h4D53_4403;"
to = "DESIGN_ID         = 32'h4D53_4402;"
bench = "msd_top_tb"
plusargs = ["+test=smoke"]

[[mutant]]
name = "id_bit1"
file = "rtl/control_regs.sv"
from = "DESIGN_ID         = 32'h4D53_4403;"
to = "DESIGN_ID         = 32'h4D53_4401;"
bench = "msd_top_tb"
plusargs = ["+test=smoke"]
