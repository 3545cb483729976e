# Shift-mode timing of the top's scan outputs and chain-end latches in a layout database, at one corner
source [file join [file dirname [info script]] .. .. flow common.tcl]

set database $::env(SCAN_DATABASE)
set report $::env(SCAN_REPORT)

read_views
read_db $database
source $rc_setup

# Routed databases take the flow's extraction of their corner, earlier ones the global route's estimate
proc load_parasitics {} {
    if {[info exists ::env(SCAN_SPEF)] && $::env(SCAN_SPEF) ne ""} {
        read_spef $::env(SCAN_SPEF)
        return "SPEF $::env(SCAN_SPEF)"
    }
    set_routing_layers -signal [join $::signal_layers -]
    estimate_parasitics -global_routing
    return "estimated from the global route"
}

# Port budgets follow the clock arrival, so the constraints are read again once the clocks propagate
set sdc constraints/$level/shift.sdc
read_sdc $sdc
set_propagated_clock [all_clocks]
set parasitics [load_parasitics]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc worst_path {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set clock [get_property $path startpoint_clock]
    if {$clock ne ""} {
        set clock [get_name $clock]
    }
    return [list [get_property $path slack] $start $clock]
}

set out [open $report.new w]
puts $out "# shift mode, $corner corner, $database, parasitics $parasitics"
puts $out [format "%-14s %9s %9s  %s" port setup_ns hold_ns "launch (setup path)"]
set missing 0
set failing 0
for {set bit 0} {$bit < 20} {incr bit} {
    set port "scan_out\[$bit\]"
    set setup [worst_path max -to [get_ports $port]]
    set hold [worst_path min -to [get_ports $port]]
    if {![llength $setup] || ![llength $hold]} {
        puts $out "$port: no constrained path"
        incr missing
        continue
    }
    lassign $setup setup_slack start clock
    set hold_slack [lindex $hold 0]
    if {$setup_slack < 0 || $hold_slack < 0} {
        incr failing
    }
    puts $out [format "%-14s %9.3f %9.3f  %s (%s)" $port $setup_slack $hold_slack $start $clock]
}

# The data pins of the latches that end the chains, from the chain's last flop
set latches [get_cells -quiet -filter "ref_name == $scan_lockup_cell" scan_lockup_end_*]
puts $out ""
puts $out [format "%-22s %9s %9s  %s" latch setup_ns hold_ns "from"]
foreach latch [lsort -dictionary [lmap cell $latches {get_full_name $cell}]] {
    set setup [worst_path max -to [get_pins $latch/D]]
    set hold [worst_path min -to [get_pins $latch/D]]
    if {![llength $setup] || ![llength $hold]} {
        puts $out "$latch: no constrained path"
        incr missing
        continue
    }
    if {[lindex $setup 0] < 0 || [lindex $hold 0] < 0} {
        incr failing
    }
    puts $out [format "%-22s %9.3f %9.3f  %s" $latch [lindex $setup 0] [lindex $hold 0] [lindex $setup 1]]
}
puts $out ""
puts $out "unconstrained $missing, failing $failing"
close $out
file rename -force $report.new $report

set paths [file rootname $report].paths
report_checks -path_delay min -to [get_ports scan_out*] -group_path_count 3 -digits 3 > $paths
report_checks -path_delay max -to [get_ports scan_out*] -group_path_count 3 -digits 3 >> $paths
if {[llength $latches]} {
    report_checks -path_delay min -through [get_pins -of_objects $latches -filter "direction == output"] \
        -to [get_ports scan_out*] -digits 3 \
        -format full_clock_expanded >> $paths
}

puts "scan ports: [file tail $report], $missing unconstrained, $failing failing"
if {$missing} {
    error "scan ports: $missing ports or latches without a constrained path"
}
