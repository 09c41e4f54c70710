# 950 MHZ GRADE
# The same RTL and floorplan as release 1.0 at a period of 1,052 ps. Shift
# mode, the ring clock and every port budget of the top stay as they are.
BUILD := build/950

msd_tile_DESIGN := designs/950/msd_tile.json
msd_tile_SDC_FUNC := constraints/950/msd_tile_func.sdc
msd_tile_SIGNOFF := signoff/950/msd_tile.toml
msd_tile_GRADE_SETTINGS := flow/tile/grade_950.tcl

msd_top_DESIGN := designs/950/msd_top.json
msd_top_SDC_FUNC := constraints/950/msd_top_func.sdc
msd_top_SDC_SHIFT := constraints/950/msd_top_shift.sdc
msd_top_SIGNOFF := signoff/950/msd_top.toml
msd_top_GRADE_SETTINGS := flow/top/grade_950.tcl

# Synthesis against 1,052 ps builds the history's selects of more, smaller
# gates, so the grade plans that unit from its own synthesis.
PLANNED_SIZE := scripts/planned_size_950.json

PICTURE_DIR := runs/950

# ECO 1 gives the grade revision 02, and ECO 3 sets MU's reset value on it.
ECO_NAMES := eco1 eco3
