# Clock tree at the slow corner
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_stage 6_place_detail
read_constraints
source $rc_setup
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

# The SRAMs' inputs need more hold than their port registers give, so their clock pins are fed ahead of them. The
# tree builds a pin's latency as skew and then takes it off.
foreach iterm [macro_clock_iterms] {
    set_clock_latency [expr {-$sram_clock_lead}] [get_pins [iterm_path $iterm]]
}

if {[info exists clock_trunk]} {
    source $flow_dir/clock_trunk.tcl
} else {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -latency_as_skew
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals slow
report_block_clock_arrivals slow
detailed_placement
check_placement -verbose

save_stage 7_clock_tree
