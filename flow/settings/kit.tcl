# IHP SG13G2 views shared by both levels

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set site CoreSite
set row_height 3.78

# Corner: slow for every stage; the slice's typical and fast timing views are written in sessions of their own
set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
}
set cell_lib_suffix [dict get {slow _slow_1p08V_125C typ _typ_1p20V_25C fast _fast_1p32V_m40C} $corner]
set cell_libs [list $platform_dir/lib/sg13g2_stdcell$cell_lib_suffix.lib]
set macro_lib_suffix [dict get {slow _slow_1p08V_125C.lib typ _typ_1p20V_25C.lib fast _fast_1p32V_m55C.lib} $corner]
set rc_setup $platform_dir/setRC.tcl

# Tracks
# The platform's own tracks miss the cells' grid, so Metal1 to Metal5 take the site width across and a third of the
# row height upright. Each level gives the offsets that line its tracks up with those of the other level.
set track_pitch {0.48 0.42}
set top_tracks {
    TopMetal1 {2.28 2.28 1.46 1.46}
    TopMetal2 {4.0 4.0 2.0 2.0}
}

# Supply
set power_net VDD
set ground_net VSS
set supply_pins {
    VDD {^VDD$ ^VDD!$ ^VDDARRAY!$}
    VSS {^VSS$ ^VSS!$}
}
set followpin_width 0.44

# Cells that the flow adds or avoids
set tie_high_cell sg13g2_tiehi
set buffer_cell sg13g2_buf_2
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Scan twins of the flops, and the lockup latch (a low-transparent latch whose reset is tied off)
set scan_swap {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_lockup_cell sg13g2_dllrq_1

# Timing corners of repair and extraction
set cell_lib_suffixes {slow _slow_1p08V_125C typ _typ_1p20V_25C fast _fast_1p32V_m40C}
set macro_lib_suffixes {slow _slow_1p08V_125C.lib typ _typ_1p20V_25C.lib fast _fast_1p32V_m55C.lib}
set repair_corners {slow fast}

# Clock tree
# Liberty limits every cell to a fanout of 8, clock buffers too, so the leaf clusters take 8 sinks at most
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set macro_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}

# Routing
set antenna_cell sg13g2_antennanp
set antenna_pin A
set antenna_margin 10
# Detailed routing stops with its violations left after this many seconds
set route_time_limit 3600
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# Extraction: the kit's rules are nominal, and the slow and fast corners take their capacitance 12% up and down
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
set extraction_scale {slow 1.12 typ 1.0 fast 0.88}

# Stream out
set klayout_tech $platform_dir/sg13g2.lyt
set klayout_map $platform_dir/sg13g2.map
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set gds_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set port_buffer_pattern sg13g2_buf_*
