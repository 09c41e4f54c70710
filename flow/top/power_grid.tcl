# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 serve the top's own rows, and stop at
# the macros. M6 runs over everything and lands on the tiles' M5 supply pins.
# M7 joins M6 to the M8 and M9 mesh.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.8
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 6.599 -pitch 14.286 -offset 2.0

# The mesh pitch is a seventh of the bump pitch and each net's straps sit half
# a pitch from the other's, so that a pad of either net covers three straps of
# its own net, centred on it. The offset places a strap's centre.
set mesh_pitch [expr {$bump_pitch / 7}]
set mesh_width 1.6
set mesh_offset_x [expr {fmod([lindex $bump_offset_vdd 0], $mesh_pitch)}]
set mesh_offset_y [expr {fmod([lindex $bump_offset_vdd 1], $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset $mesh_offset_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset $mesh_offset_x

# The cut pitches on V6 and V8 keep the via arrays to the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAMs' supply pins are M4 rails across the macro, so M5 straps over the
# macro cross them and reach M6.
define_pdn_grid -macro -name sram -cells [list $overlap_master $reorder_master] -voltage_domains CORE \
    -starts_with POWER -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# TILE GRID
define_pdn_grid -macro -name tile -cells [list $tile_master] -voltage_domains CORE -halo 0.5
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
