# Setup and hold repair behind the clock tree, at the slow and fast corners
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_corner_stage 7_clock_tree $repair_corners
source $rc_setup
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]
read_constraints_behind_tree
estimate_parasitics -placement
set_sram_hold_margin
report_corner_slacks $repair_corners

# Every port that switches gets a buffer of its own. The buffering command skips inputs under case analysis, which
# get theirs one by one.
buffer_ports
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set added 0
foreach bterm [[block_of] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $cells] == 1 && [string match $port_buffer_pattern [lindex $cells 0]]} {
        continue
    }
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name port_buffer -net_name port_buffer
    incr added
}
puts "repair: $added more port buffers"

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
report_worst_slack -max -digits 3

# Test-mode paths
# The functional constraints hold scan_en and test_mode still, so the scan enable tree and the resets' bypass paths
# would never be repaired. In capture both keep a bound (scan_en must settle at every scan enable, the pins reset
# every register), so setup is repaired once more under the capture constraints, then the functional ones return.
unset_case_analysis [get_ports scan_en]
read_sdc constraints/$level/capture.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
report_worst_slack -max -digits 3
read_constraints_behind_tree
estimate_parasitics -placement
report_worst_slack -max -digits 3

set before [dict create]
foreach inst [[block_of] getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
set hold_cells 0
set hold_area 0.0
foreach inst [[block_of] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr hold_cells
        set master [$inst getMaster]
        set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
puts [format "repair: %d hold cells, %.1f um2" $hold_cells $hold_area]

# Setup repair may string its rebuffer cells along a side path and still fail on it, so their count is kept
set chains [llength [lsearch -all -glob [lmap inst [[block_of] getInsts] {$inst getName}] rebuffer*]]
puts "repair: $chains rebuffer cells"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_arrivals slow
report_block_clock_arrivals slow
report_clock_arrivals fast
report_block_clock_arrivals fast

set report $build_dir/reports/repair_timing.rpt
file delete $report
foreach corner $repair_corners {
    report_checks -path_delay max -scene $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -scene $corner -group_path_count 5 -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

report_corner_slacks $repair_corners
report_design_area

save_stage 8_repair_timing
