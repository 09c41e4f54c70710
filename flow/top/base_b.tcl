# BASE B
# SPARE CELLS
# The mix of flow/spare_mix.tcl on a 47 um lattice: 10 columns by 8 rows on
# the top's bounding box, with the centres that fall on tiles and SRAMs moved
# into the nearest channel, so that each register lies within about 47 um of
# a cluster's centre, inside the 50 um target.
source [file join [file dirname [info script]] .. spare_mix.tcl]
set spare_pitch 47
