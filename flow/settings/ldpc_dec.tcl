# Decoder top level with the four slices as hardened blocks

set design ldpc_dec
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set blocks {cn_slice}
set signal_layers {Metal2 TopMetal1}
set supply_top_layer TopMetal1

# Floorplan
# The slices own x 0 to 810 and 2430 to 3240 from y 40 to 965 and from 1235 to 2160. Rows and the grid cover the
# whole die, and both stop at the slices, so the central region, the south strip and the bays between the north
# and south slices take cells. The core starts half a site in, so that every row keeps the sites of the central
# region.
set die_area {0 0 3240 2160}
set core_area {0.24 0 3239.76 2160}
# The row on the south edge would draw half its rail and its cells' wells below the outline, so the rows start one
# row up
set row_floor 3.78

# Tracks through the cells' pins at x = 810 + 0.48k, and upright at 0.23 mod 0.42, where the slices' pin tracks
# land in every orientation
set track_offset {0.24 0.23}

# Slices at the four corners, each turned so that its pins sit on its inner edge
set block_placement {
    {cn_slice {^u_slice0$} {{0 1235 R180}}}
    {cn_slice {^u_slice1$} {{0 40 MY}}}
    {cn_slice {^u_slice2$} {{2430 1235 MX}}}
    {cn_slice {^u_slice3$} {{2430 40 R0}}}
}

# Banks as two rows of six macros turned upright, the even bank south and the odd bank north, with the spine
# between them. The macros stand in pairs face to face across upright pin channels, R90 with its pins east and
# MXR90 with its pins west, so every port register's wires run straight along its channel to the spine. Stacked
# flat, the far pairs' 1,500 wires had to cross the near macros on TopMetal1 alone and global routing overflowed.
# Each row sits where a Metal5 VDD stripe of the core grid lies over the macros' VDD and VDDARRAY bars (778.8 um
# up the turned macro).
set bank_rows {{even 26.34} {odd 1372.06}}
set bank_columns {{830 R90} {1158.66 MXR90} {1360 R90} {1688.66 MXR90} {1890 R90} {2218.66 MXR90}}
set macro_placement {}
foreach row $bank_rows {
    lassign $row bank y
    set slots {}
    foreach column $bank_columns {
        lassign $column x orientation
        lappend slots [list $x $y $orientation]
    }
    lappend macro_placement [list RM_IHPSG13_1P_512x64_c2_bm_bist "^u_banks\[./\]u_$bank\[0-9\]" $slots]
}

# The descriptor queue in the west bay and the decoded-bit buffer in the east bay, at the ends of the spine and
# next to their ports, pins down. In the spine, where they lay first, the pair closed the even bank's pin channels.
# Each lies where Metal5 VDD stripes cross its VDD and VDDARRAY pins. The buffer keeps only its halo to the north slice,
# so that the 75 um under its pin edge hold the output logic and every wire into the bay (run r009: 207% of what
# detailed routing can fill at its pin edge, with 59 um).
lappend macro_placement [list RM_IHPSG13_1P_512x64_c2_bm_bist {^u_release[./]u_output[./]u_buffer} {{2430 1039.66 R0}}]
lappend macro_placement [list RM_IHPSG13_1P_64x64_c2_bm_bist {^u_release[./]u_bursts[./]u_queue} {{25.52 1150 R0}}]
set macro_halo {4 4}

# Pins by side. LLR and descriptor pins take one track each on Metal3 and Metal5 in the west bay, between the Metal5
# stripes, and output pins the same in the east bay. The clock and core reset enter at the south-west corner. The
# AHB and test pins sit at the mouths of the even bank's first two pin channels, where the host registers, TAP and
# BIST control are placed. Spread over the whole south edge, 46 of them crowded into the 18 um west of the even bank's
# first macro, and the ECO's routing over that macro's corner stayed short of Metal5 tracks (run r013).
set pin_sides {
    {{clk_core rst_core_n} bottom 2 38 {Metal2 Metal4}}
    {{llr_* desc_*} left 1086 1114 {Metal3 Metal5}}
    {{out_*} right 1086 1114 {Metal3 Metal5}}
    {{h* irq} bottom 1030 1150 {Metal2 Metal4}}
    {{t* test_mode scan_*} bottom 1560 1680 {Metal2 Metal4}}
}
# One row under the pins stays free of cells (run r009: DRT-0073, a cell in the edge row under the AHB pins)
set pin_keepout 3.78

# Power grid
# Metal5 stripes meet the slices' power pins, those of the south slices at y = 49.14 + 37.8k (VDD) and
# 68.04 + 37.8k (VSS), those of the mirrored north slices at 2150.86 - 37.8k and 2131.96 - 37.8k, each centred on
# a rail of its own net. Each slice pin is bridged to its stripe's end. The south edge bus of each net is a comb of
# 3 um fingers, one over each of its rails in the strip, and the outermost stripes serve as the north buses, since
# the north slices reach the die's edge. Narrow Metal4 straps under the TopMetal1 straps take the rails up past
# Metal5. Each row is: layer, net, width, centre of the first from the core's corner, pitch, count (0 for as many as
# fit), extension.
set stripes {
    {Metal5 VDD 3 3.78 7.56 5 core}
    {Metal5 VSS 3 7.56 7.56 5 core}
    {Metal5 VDD 6 49.14 37.8 28 core}
    {Metal5 VSS 6 68.04 37.8 27 core}
    {Metal5 VDD 6 1130.26 37.8 28 core}
    {Metal5 VSS 6 1149.16 37.8 27 core}
    {Metal4 VDD 2.2 59.76 100 0 core}
    {Metal4 VSS 2.2 9.76 100 0 core}
    {TopMetal1 VDD 16 59.76 100 0 boundary}
    {TopMetal1 VSS 16 9.76 100 0 boundary}
}
set grid_connects {{Metal1 Metal4} {Metal4 Metal5} {Metal5 TopMetal1}}
set macro_connects {{Metal4 Metal5} {Metal4 TopMetal1}}
set power_pins {}
set tap_length 10
# Each slice is fed from its own corner: a TopMetal1 strap of each net runs the full height beside the slices'
# inner edges, with a Metal5 stub from every slice power pin across it, and a tap on each end. Of the ten taps, five
# per net on the north and south edges where the chip's TopMetal2 straps land, the fifth of each net feeds the middle
# of the central region (grid trials on the layout of r013: 0.93% VDD and 1.08% VSS solved with its
# cells and power, against 1.33% and 1.66% on r013). Each row is: net, left and right edge.
set supply_straps {
    {VSS 811.64 826} {VDD 827.64 844}
    {VDD 2384 2400.36} {VSS 2414 2428.36}
}
set taps {
    {bottom 818.82 VSS} {bottom 835.82 VDD} {bottom 1620 VDD} {bottom 2392.18 VDD} {bottom 2421.18 VSS}
    {top 818.82 VSS} {top 835.82 VDD} {top 1620 VSS} {top 2392.18 VDD} {top 2421.18 VSS}
}

# Scan
# Top flops shift on g0, through the core and the host clock muxes. A chain that passes from one mux's tree to the
# other gets a lockup latch.
set scan_groups {
    {core {^u_clock[./]u_mux_core[./]u_cell/X$}}
    {host {^u_clock[./]u_mux_hclk[./]u_cell/X$}}
}
set scan_chains 8
set scan_chain_length 1500
set scan_in {}
set scan_out {}
for {set chain 12} {$chain < 20} {incr chain} {
    lappend scan_in "scan_in\[$chain\]"
    lappend scan_out "scan_out\[$chain\]"
}
set scan_enable scan_en
set scan_first_stage {(^|[./])stage1($|[$\[_])}
# Scan outputs are timed against the core tree, which the host tree leads by about 2 ns. A chain that ends on a host
# flop ends on a lockup latch (run r013: -1.3 ns of output hold without). A latch at the end of every chain derailed
# the placement's setup repair (-4.4 ns against -1.3 ns).
set scan_end_tree core

# Constraints that the flow reads after the functional ones: the trees of scan_en and of the core reset into the
# slices are timed as the test modes bound them, and the scan inputs into the slices leave the slices their share
set flow_constraints {constraints/ldpc_dec/flow_scan_enable.sdc constraints/ldpc_dec/flow_core_reset.sdc
    constraints/ldpc_dec/flow_scan_inputs.sdc}

# Placement
set place_density 0.60
# The placer weights the nets of late paths. On wire length alone it spread the cone of the BIST's decoder flush
# over 1.2 mm of the spine once the slice's views changed (run r027: -4.6 ns at placement, -1.55 ns after the ECO).
set place_timing_driven 1
# The strips under the south slices carry the corner pins' wires, the clock trunk and the south pins' routes to the
# slices, so they hold no cells east of the corner pins. Timing-driven placement filled them (run r028: 1,525 cells,
# global route overflow at the central region's south-east corner).
set placement_blockages {{40 0 810 40} {2430 0 3240 40}}
# The shift clocks are defined on these buffers' outputs
set kept_cells {{^u_clock/u_stagger/u_shift_buf[0-9]+/u_cell$}}
# The release's output buffer, whose read side takes out_ready, stays in the spine's east end and under the
# decoded-bit buffer, next to its pins. Timing-driven placement left two of its registers outside (run r029). The
# bay's box stops at the band of the buffer's read registers (y 1015.66 um), which legalization keeps for them
# (run r032). Each row is: name pattern, boxes.
set unit_boxes {
    {{^u_release/u_output/out_} {{2100 812 2432 1370} {2428 962 3240 1015.66}}}
}
set port_register_depth 20
# Registers at the SRAM outputs stay level with their pins
set registers_at_pins 1
set port_registers {}
set scan_enable_fanout 8
# The core reset's loads split into regions of 540 um, each with a buffer of its own, ahead of the design repair.
# Each row is: name, driver, its output pin, region size.
set reset_trees {
    {reset_core {^u_clock/u_reset_core/u_bypass$} X 540}
}
set reset_tree_buffer sg13g2_buf_16

# Clocks of the stand-in constraints, used while constraints/ has none for this level
set stand_in_clocks {clk_core 8.0 hclk 16.0 tck 50.0}

# Clock tree
set tree_clock clk_core
set clock_max_skew 0.35
set sram_clock_lead 0.5

# Timing repair
set setup_margin 0.05
set hold_margin 0.05
set sram_hold_margin 0.1
set eco_slew_margin 20
set eco_cap_margin 10
# Delay cells ahead of each slice's scan input, for hold in shift (run r008: 1.56 ns short at the slow corner before
# the first three, 0.084 ns at the fast corner after them)
set block_scan_in_delay_cells 4
# and at each scan input port that goes into a top flop
set port_scan_in_delay_cells 1
# Setup margin added in the ECO on the routed layout: sign-off's extraction read the worst path 0.125 ns slower
set eco_setup_extra 0.15
# Block inputs that the ECO buffers beside the block's pin
set block_input_buffers {test_mode}

# Routing
# Metal2 carries most pin access, so it keeps the most room free at global route
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Trunk of clk_core, one buffer at each point: from the corner pin along the south strip to the central region's
# south-west corner, north beside the west slices to the spine at mid-height, and east to the die centre
set clock_trunk {{812 14} {812 1100} {1616 1100}}
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_end_cells {{^u_clock/u_gate_core/u_cell$} {^u_clock/u_mux_(core|slice[0-3])/u_cell$}}
set clock_network_cells {^u_clock/u_(gate|mux)_[a-z0-9]+/u_cell$}
set clock_delay_cell sg13g2_buf_2
set clock_long_delay_cell sg13g2_dlygate4sd3_1
set clock_long_delay 0.8
set clock_balance_cells 12
set clock_balance_step 0.15
# The top's own tree grows by about 0.25 ns from the placement estimate to the routed extraction, the trunk up to the
# slices' clock pins by 0.06 ns (run r013: slice registers 0.22 ns ahead of the top's mean after routing), so the
# slices are balanced to the top's mean plus the difference
set block_clock_allowance 0.2
# Masters that the ECO tries for the delay cell ahead of each slice's clock pin, once the wires are routed
set block_clock_masters {
    sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}
