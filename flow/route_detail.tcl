# Detailed route, then filler cells
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

# Markers that the router leaves, for make to judge; a stage that stops leaves none on record
file delete $build_dir/10_route_detail.markers

if {[file exists $build_dir/9_route_global.overflow]} {
    error "the global route overflows (reports/congestion.rpt): no detailed routing from it"
}

load_corner_stage 9_route_global $repair_corners
source $rc_setup
read_constraints_behind_tree

set_routing_layers -signal [join $signal_layers -]
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -droute_time_limit $route_time_limit

# Antenna faults that the routed wires still have get diodes, and the router mends those nets
for {set round 1} {$round <= 3} {incr round} {
    set faults [check_antennas]
    puts "route: $faults antenna faults before repair round $round"
    if {$faults == 0} {
        break
    }
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers end] -droute_time_limit $route_time_limit
}
set markers [detailed_route_num_drvs]
puts "route: $markers router markers left (reports/route_drc.rpt)"

# Decap cells next to routed wires break Metal1 spacing, so the gaps get plain fillers alone
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas

save_stage 10_route_detail
write_result 10_route_detail.markers $markers
