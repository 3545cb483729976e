# Check-node slice, drawn for the south-east position (R0)

set design cn_slice
set macros {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set blocks {}
set signal_layers {Metal2 Metal5}
set supply_top_layer TopMetal1

# Floorplan
set die_area {0 0 810 925}
# Rows start 5.36 um up, so that the slice's rails continue the top's rail grid both at y = 40 (R0, MY) and
# mirrored at y = 1235 (MX, R180): 40 + 5.36 is 6 rail pairs of 7.56 um, 2160 - 5.36 is 285 within 0.04 um.
# The rows start one site in, on the same 0.48 um grid, since the cells' wells reach 0.24 um past their own edge
# and a cell at x = 0 drew them outside the outline.
set core_area {0.48 5.36 810 925}

# Horizontal tracks at 0.13 mod 0.42 land on the top's tracks both at y = 40 (R0, MY) and mirrored at y = 1235
# (MX, R180). Vertical tracks at 0 mod 0.48 do so at x = 2430 and mirrored at x = 0.
set track_offset {0.0 0.13}

# Sign macros side by side along the south edge with their pins up, the record macro above them with its pins down,
# so that the three share one pin channel. Each row is: master, name, then one {x y orientation} per instance in
# name order.
# The sign macros sit 0.84 um (two horizontal track pitches) under the first row's origin, so that their top plus
# the halo, 228.29 um, stays under the row at 228.38 um and that row is kept whole. At 5.36 um it was lost.
set macro_placement {
    {RM_IHPSG13_2P_512x16_c2_bm_bist {^u_sign[./]} {{0 4.52 MX} {407.15 4.52 MX}}}
    {RM_IHPSG13_1P_256x32_c2_bm_bist {^u_record[./]} {{393.12 305.13 R0}}}
}
set macro_halo {4 4}

# Bus, clock and control pins on the inner edge, next to the die's centre line. Each row is: port patterns, edge,
# first and last position along it, layers.
set pin_sides {
    {{*} left 800 921 {Metal3}}
}
set pin_keepout 0

# Power grid
# Metal5 stripes of each net are centred on a rail of their own net, and their pattern is the same seen from either
# end of the slice, so the mirrored copies meet the top's stripes too. They end at the west edge as the slice's
# power pins. Narrow Metal4 straps under the TopMetal1 straps take the rails up, because pdngen finds no way from
# Metal1 to TopMetal1 past the Metal5 stripes.
# Each row is: layer, net, width, centre of the first from the core's corner, pitch, count (0 for as many as fit),
# extension.
set stripes {
    {Metal4 VDD 2.2 13.12 75.6 0 core}
    {Metal4 VSS 2.2 50.92 75.6 0 core}
    {Metal5 VDD 6 3.78 37.8 0 boundary}
    {Metal5 VSS 6 22.68 37.8 0 boundary}
    {TopMetal1 VDD 2.2 13.12 75.6 0 boundary}
    {TopMetal1 VSS 2.2 50.92 75.6 0 boundary}
}
set grid_connects {{Metal1 Metal4} {Metal4 Metal5} {Metal5 TopMetal1}}
set macro_connects {{Metal4 Metal5}}
set power_pins {Metal5 left 2.0}
set taps {}

# Scan
set scan_groups {{slice {^clk$}}}
set scan_chains 3
set scan_chain_length 1500
set scan_in {scan_in[0] scan_in[1] scan_in[2]}
set scan_out {scan_out[0] scan_out[1] scan_out[2]}
set scan_enable scan_en
set scan_first_stage {(^|[./])stage1($|[$\[_])}

# Placement
set place_density 0.65
set place_timing_driven 0
set placement_blockages {}
set unit_boxes {}
set kept_cells {}
set port_register_depth 20
set registers_at_pins 0
set port_registers {post_in_* ctl_*}
set flow_constraints {}
set scan_enable_fanout 8

# Clocks of the stand-in constraints, used while constraints/ has none for this level
set stand_in_clocks {clk 8.0}

# Clock tree
set tree_clock clk
set clock_max_skew 0.35
set sram_clock_lead 0.5

# Timing repair
set setup_margin 0.05
set hold_margin 0.05
set sram_hold_margin 0.1
set eco_slew_margin 20

# Routing
# Metal2 carries most pin access, so it keeps the most room free at global route
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
