# FLOORPLAN
# The outline stays that of release 1.0, fixed at RTL freeze.
set fixed_core_width 39.312
