# FLOORPLAN
# A unit is an overlap SRAM, its feeder channel and its tile. Units stand in 4
# rows and 6 columns, and the outline is the bounding box less its northeast
# quarter, the notch.
set placement_site asap7sc7p5t
set site_width 0.054
set feeder_channel 8.0                 ;# between the SRAM's pins and the tile's pins
set unit_channel 10.0                  ;# between units and between rows
set channel_limit 12.0                 ;# widest plain channel that the specification allows
set row_halo 1.0                       ;# rows kept off every macro edge

# A tile's x is a multiple of the least common multiple of the site width and
# the M3 and M5 track pitches, 0.432 um, as at its own origin, so that its
# pins meet the top's tracks as they met its own. Off that grid, the router
# left shorts and spacing faults at the M4 pins of the tiles in columns 0, 1
# and 4.
set tile_grid_x 0.432

# The two banks of a reorder stack abutted, and a bank's lowest M4 pin then
# stood 48 nm from the obstruction of the bank below, which the router
# reported as a spacing fault at both stacks. The gap is whole M4 tracks.
set stack_gap 0.96
# The two stacks stood back to back, and the router's cell check found their
# obstructions meeting. They stand 20 sites apart.
set stack_gap_x 1.08
set tile_master msd_tile
set overlap_master fakeram_256x128
set reorder_master fakeram_256x64

# Unit places are {row column} from the southwest corner. Tile k takes place k
# of this list, region W row 1 of column 0, region S row 0 of column 2.
set tile_places {
    {0 0} {0 1} {0 3} {0 4} {0 5}
    {1 1} {1 2} {1 3} {1 4} {1 5}
    {2 0} {2 1} {2 2}
    {3 0} {3 1} {3 2}
}
set region_w_place {1 0}
set region_s_place {0 2}
#
# The LMS stands in region W, not in region S as first planned. Region S's
# registers alone took 1,807 um2 of its 3,924 um2 of free rows, and with their
# logic it would have been 85% full, so the placer pushed its logic into the
# channels around it and its registers against its fence; detailed routing
# then failed at the fence's corners. Region W used 640 um2 of 7,002. The
# tile's outputs have 800 ps outside, so the gradients reach region W from the
# farthest tile easily, and the tap write's farthest tile is about as far from
# region W as it was from region S.
set region_w_modules {u_splitter u_ring_station u_control_regs u_core_reset u_core_reset_ring
    u_ring_reset u_ring_reset_core u_lms}
set region_s_modules {u_scheduler u_reorder}
set feeder_module g_feeder

# PINS
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_spacing_tracks 4
set pin_corner_margin 2.0
set west_pins {core_clk core_rst_n smp_*}
set south_pins_s {dec_*}
set south_pins_corner {ring_* scan_*}

# ROUTING
set signal_layers M2-M7
set supply_layers {M8 M9}
set clock_layers M4-M7
set clock_wire_layer M5

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER GRID
# Bump pads of 16 um sit on a 50 um grid for each net, VDD at (25, 25) um and
# VSS 25 um from it in both directions.
set rail_width 0.018
set bump_pitch 50.0
set bump_offset_vdd {25.0 25.0}
set bump_offset_vss {50.0 50.0}
set bump_pad 16.0

# SCAN
# The reset synchronizers take the raw reset pins as data, so their flops stay
# plain and outside every chain.
set scan_enable_port scan_en
set plain_flop_modules {u_core_reset u_core_reset_ring u_ring_reset u_ring_reset_core}
set ring_chain 16

# PLACEMENT
# The regions may hold their cells to 70% of their free area, which leaves room
# for the clock tree and the hold buffers.
set place_density 0.60
set region_density_limit 0.70
set slvt_share_limit 0.35

# CLOCK TREE
# The SRAMs are taken off the tree while it is built and join the leaf nets of
# their nearest registers after it, so that they are clocked with the logic
# that feeds them. The tiles stay on the tree as sinks with the insertion
# delay of their models, and the top's registers are balanced against the
# tiles' own registers. The limits are the tile's, for the same reasons.
#
# The top's trunks run up to 180 um between buffers. With the weak buffers
# and the default spacing, 44 to 59 tree pins broke the slew limit at the
# slow corner, so the tree takes BUFx4 and stronger, and a buffer every 50 um.
set clock_pin_slew_limit 60
set clock_cluster_size 16
set clock_skew_limit 25
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffer_distance 50
set sram_clock_pin clk
set sram_clock_buffer BUFx12f_ASAP7_75t_L

# TIMING REPAIR
# Setup reads worse on global routes than once extracted, so detailed routing
# starts from global routes that miss by no more than the floor.
#
# The hold margin of 10 ps covers what sign-off reads apart from the flow on
# the top's own paths, which flat timing times as the top does, on the same
# netlist and parasitics.
#
# Flat timing with all tiles puts the mean clock arrival, from which the port
# budgets count, 6.4 ps earlier at FF than the top's own view does, since the
# tiles' registers join the mean. With a hold margin of 10 ps the sample
# inputs then missed hold by 3.9 ps in flat timing. Paths into and out of the
# tiles are timed through the tiles' views here and through their netlists in
# flat timing. These crossings keep a margin of 20 ps, about 10 ps in both
# views. A margin of 20 ps everywhere took 9,953 hold buffers against 3,362 at
# 10 ps (layouts of bf0b476 and 6e94ae4), nearly all on short paths between
# the top's own registers, which no other view moves.
set setup_margin 20
set hold_margin 10
set crossing_hold_margin 20
set crossing_blocks {msd_tile}
set global_route_slack_floor -30

# A load pin that the routed wires take over its slew limit gets a buffer of
# this size halfway along its wire in the ECO (mend_slew_violators), as
# strong as the setup repair's repeaters on the long buses.
set slew_mend_buffer BUFx12f_ASAP7_75t_L

# Hold repair may take the kit's delay cells, which the library's general bar
# on the weakest cells keeps from every other repair. With buffers alone, the
# first tree's hold repair took 5,263 cells.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# FILL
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
