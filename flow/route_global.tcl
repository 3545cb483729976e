# Global route and antenna repair
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_corner_stage 8_repair_timing $repair_corners
source $rc_setup
set_dont_use $dont_use
read_constraints_behind_tree
set_sram_hold_margin

# Nets across a hardened block's edge can break the antenna rule in the merged layout while the abstract passes, so
# each block input and each gate that a block drives gets a diode cell beside it
if {[llength $blocks]} {
    source $flow_dir/block_antennas.tcl
}

set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# A route that overflows is kept, so that a level that does not fit still leaves its congestion and slack on record,
# and marked, so that detailed routing does not start from it
set overflow_mark $build_dir/9_route_global.overflow
file delete $overflow_mark
if {[catch {global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose} message]} {
    puts "route: global route overflows, $message"
    global_route -congestion_report_file $build_dir/reports/congestion.rpt -allow_congestion
    set out [open $overflow_mark w]
    puts $out $message
    close $out
}

estimate_parasitics -global_routing
report_corner_slacks $repair_corners

# Setup and hold once more on the global route's wires, which see the detours that placement could not
if {![file exists $overflow_mark]} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_corner_slacks $repair_corners
}

repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
check_antennas

estimate_parasitics -global_routing
report_clock_arrivals slow
report_block_clock_arrivals slow
report_corner_slacks $repair_corners
report_design_area

set report $build_dir/reports/route_global.rpt
file delete $report
foreach corner $repair_corners {
    report_checks -path_delay max -scene $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -scene $corner -group_path_count 5 -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 9_route_global
