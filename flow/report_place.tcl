# Timing after placement at the slow corner, with ideal clocks
source [file join [file dirname [info script]] common.tcl]

load_stage 6_place_detail
read_constraints
source $rc_setup
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

set report $build_dir/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_design_area >> $report

report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
