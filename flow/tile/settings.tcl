# FLOORPLAN
set die_height 84.0                    ;# the height of the overlap SRAM beside the tile
set core_utilization 0.56
set placement_site asap7sc7p5t
set width_step 0.216                   ;# four sites
set core_margin 0.216                  ;# east and west, so that no rail reaches the die's edge

# PINS
# Every pin is on the west edge, facing the feeder channel. The samples and the
# block registers' loads enter north of the loop, where the filter and the
# branch metrics are placed, and the decisions and the gradient leave south of
# it. The clock enters in the middle. The chain enters at the south end and
# leaves at the north end.
set pin_layer M4
set pin_edge left
# Pins stand at least four M4 tracks apart. At two, as the pin placer had
# them, the inputs packed 22 pins into 2.6 um, and the top's router left 34
# shorts on M3 beside them in the feeder channels, at every tile column.
set pin_spacing_tracks 4
set pin_groups {
    {66 80 {smp_* tap_* cfg_*}}
    {40 44 {core_clk core_rst_n scan_en}}
    {8 20 {dec_* grad_*}}
    {2 4 {scan_in}}
    {81 82 {scan_out}}
}

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5
set clock_wire_layer M5

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER GRID
# Most of the static drop lies on the thin rails between the straps, so the
# straps are set 2.7 um apart, which keeps the tile's drop within its 0.5%
# share.
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.7
set strap_offset 1.35

# SCAN
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_bands 8
set scan_exclude {}

# LOOP
# The loop's cells are held to a band across the middle of the tile, sized so
# that they alone fill the band to the given density.
set loop_prefix u_survivor_select.
set loop_cell_vt SL
set slvt_share_limit 0.35
set loop_density 0.56

# PLACEMENT
# The placed cells, taps and buffers may fill 65% of the core, which leaves
# room for the clock tree and the hold buffers.
set place_density 0.70
set place_utilization_limit 0.65

# CLOCK TREE
# The kit's limit on clock-pin slew is 60 ps, which the tree must meet at the
# slow corner too. Leaf clusters of 16 registers keep the register pins near
# 40 ps. With the default clusters the slow corner reached 61 ps, whatever
# slew the tree was asked for. Skew is bounded so that the port registers stay
# within the 30 ps that sign-off allows around the mean arrival.
set clock_pin_slew_limit 60
set clock_cluster_size 16
set clock_skew_limit 25

# TIMING REPAIR
# The hold margin covers the few picoseconds that a tile loses in the top's
# flat timing, where its registers see the top's clock tree and the flat
# view's mean clock arrival, and keeps 10 ps beyond them. The tile has over
# 80 ps of setup slack to spend on it.
set setup_margin 20
set hold_margin 15

# FILL
# Fillers come in both flavors, since a gap between SLVT cells must keep their
# implant.
set fill_cells {}
foreach flavor {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}

# SPEED GRADE
# A faster grade keeps these values and changes some of them in its own file.
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}
