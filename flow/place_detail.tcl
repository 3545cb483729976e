# Repair of slew, load and fanout, detailed placement, then setup repair at the slow corner
source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_stitch
read_constraints
source $rc_setup

set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]
if {[info exists reset_trees]} {
    source $flow_dir/reset_tree.tcl
}

estimate_parasitics -placement
repair_design

detailed_placement

repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# The scan enable fans out to every scan flop, so it must have come out of repair as a buffer tree
set scan_enable_net [[[block_of] findBTerm $scan_enable] getNet]
set fanout [llength [$scan_enable_net getITerms]]
puts "place: $scan_enable drives $fanout pins directly"
if {$fanout > $scan_enable_fanout} {
    error "place: $scan_enable has no buffer tree ($fanout loads)"
}

report_design_area
save_stage 6_place_detail
