# Mutants of the lines that ECO 1 changes (eco/eco1/rtl.patch), for
# scripts/eco_mutants.py. Each one makes a single textual change to the
# patched copy of one RTL file, and the bench named must fail on it. The
# sign-off's own draw of mutants did not fall on these lines, so this list
# stands for them. The benches are those of the ECO's configuration: the top
# bench of the design file and the configuration's extra unit bench.

design = "designs/eco1/msd_top.json"
config = "signoff/eco1/msd_top.toml"

# SAT_COUNT: the limit, the hold at the limit and the clip condition.

[[mutant]]
name = "sat_limit_fffe"
file = "rtl/lms_update.sv"
from = "SAT_COUNT_MAX = 16'hFFFF;"
to = "SAT_COUNT_MAX = 16'hFFFE;"
bench = "sat_count_tb"

[[mutant]]
name = "sat_hold_dropped"
file = "rtl/lms_update.sv"
from = "if (clipped && st_sat_count != SAT_COUNT_MAX)"
to = "if (clipped)"
bench = "sat_count_tb"

[[mutant]]
name = "clip_dropped"
file = "rtl/lms_update.sv"
from = "if (clipped && st_sat_count != SAT_COUNT_MAX)"
to = "if (st_sat_count != SAT_COUNT_MAX)"
bench = "sat_count_tb"

[[mutant]]
name = "hold_compare_inverted"
file = "rtl/lms_update.sv"
from = "if (clipped && st_sat_count != SAT_COUNT_MAX)"
to = "if (clipped && st_sat_count == SAT_COUNT_MAX)"
bench = "sat_count_tb"

[[mutant]]
name = "and_to_or"
file = "rtl/lms_update.sv"
from = "if (clipped && st_sat_count != SAT_COUNT_MAX)"
to = "if (clipped || st_sat_count != SAT_COUNT_MAX)"
bench = "sat_count_tb"

# ID: the version byte's two changed bits, one at a time and both.

[[mutant]]
name = "id_revision_01"
file = "rtl/control_regs.sv"
from = "DESIGN_ID         = 32'h4D53_4402;"
to = "DESIGN_ID         = 32'h4D53_4401;"
bench = "msd_top_tb"
plusargs = ["+test=smoke"]

[[mutant]]
name = "id_bit1"
file = "rtl/control_regs.sv"
from = "DESIGN_ID         = 32'h4D53_4402;"
to = "DESIGN_ID         = 32'h4D53_4400;"
bench = "msd_top_tb"
plusargs = ["+test=smoke"]

[[mutant]]
name = "id_bit0"
file = "rtl/control_regs.sv"
from = "DESIGN_ID         = 32'h4D53_4402;"
to = "DESIGN_ID         = 32'h4D53_4403;"
bench = "msd_top_tb"
plusargs = ["+test=smoke"]
