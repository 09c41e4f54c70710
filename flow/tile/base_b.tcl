# BASE B
# The outline stays that of release 1.0, fixed at RTL freeze.
set fixed_core_width 39.312

# SPARE CELLS
source [file join [file dirname [info script]] .. spare_mix.tcl]
# An 18 um lattice gives 3 columns by 5 rows on the tile's core: each register
# then lies within about 15 um of a cluster's centre, inside the 20 um target
# with room for legalization's spread.
set spare_pitch 18
