# ACTON-MCE layout settings

# Libraries
set tap_master TAPCELL_ASAP7_75t_L
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_64x28}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Floorplan
# The bounding box holds the L at 52% utilization with the notch taking the
# north-east quarter. The notch corner is snapped to the site and row grid.
set die_width 280.0
set die_height 280.0
set core_margin 1.08
set notch_x 140.0
set notch_y 140.0
set utilization_target 52
set utilization_tolerance 2
set pin_hor_layers {M4}
set pin_ver_layers {M5}
set pin_corner_gap 2.0

# Bank macros stand back to back in pairs, so that two pin edges share one
# channel. The first channel of the H2N bank is the link receive strip.
set bank_channel 12.0
set bank_back_gap 1.0
set h2n_bank_x 27.0
set n2h_bank_x 153.0
set bank_edge_gap 2.0
set macro_halo 1.0
set hold_room_width 4.0
set hold_room_density 50

# Elbow density is held down around the notch's inside corner, where the four
# 512-bit paths meet.
set elbow_keepout_size {54.0 60.0}
set elbow_max_density 35

# Power grid
# VDD and VSS bumps alternate on one shared 50 um grid. Its columns and rows
# lie 25 um either side of the notch edges, so that no pad crosses them. M9
# and M8 carry pairs at 10 um, placed so that every 16 um pad covers two
# straps of its own rail.
set bump_pitch 50.0
set bump_origin {15.0 15.0}
set bump_pad 16.0
set mesh_pitch 10.0
set mesh_width 1.6
set m7_width 0.544
set m7_pitch 21.6
set m6_width 0.288
set m5_width 0.12
set lower_strap_pitch 5.4

# Placement
set place_density 0.60
set place_seed 1

# Clock tree
# Tree wires are estimated on M5, where the trunks route, because the
# platform's clock wire value is that of the lowest layers.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
# Hold is repaired 10 ps past its limit, because the final extraction read
# fast-corner hold up to 5 ps below the estimate at global route.
set hold_margin 10
set macro_clock_gate_cell ICGx4_ASAP7_75t_L
set clock_macro_hang_levels 2

# Routing
# Detailed routing starts only when setup at global route misses by less
# than this, because a repair after routing costs a route of its own.
set route_setup_floor -30

# Setup is repaired 20 ps past its limit on global routes, because routing
# and extraction took 17 ps from the worst path, an ECC decode whose launch
# and capture registers hang on different group trees.
set route_setup_margin 20
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set congestion_window 30.0
set congestion_layers {M2 M3 M4 M5 M6 M7}
