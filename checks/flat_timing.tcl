# Flat timing of both levels in one mode at one corner
source checks/common.tcl

set mode [setting MODE]
set corner [setting CORNER]
set propagated [expr {[setting CLOCKS] eq "propagated"}]
set path_count [setting PATHS]

run_check [setting REPORT] "Flat timing, mode $mode, $corner corner" {
    note "top netlist    [setting TOP_NETLIST]"
    note "slice netlist  [setting SLICE_NETLIST]"
    note "top SPEF       [setting TOP_SPEF]"
    note "slice SPEF     [setting SLICE_SPEF]"
    note "constraints    [setting SDC]"
    note "clocks         [setting CLOCKS]"
    note ""

    read_libraries $corner
    set slices [read_flat_design]
    note "slices: $slices"

    # Parasitics
    set missing [unannotated_nets]
    result unannotated [llength $missing]
    note "loaded nets without parasitics: [llength $missing]"
    foreach name [lrange $missing 0 19] {
        note "    $name"
    }

    # Constraints
    set messages [read_constraints [setting SDC] $propagated]
    result sdc_messages [llength $messages]
    note "messages while reading the constraints: [llength $messages]"
    foreach line $messages {
        note "    $line"
    }

    # Structure
    # Ports without a delay are expected where the constraints bound them by set_max_delay, so only clocks,
    # loops and generated clocks count here.
    with_output_to_variable text {check_setup -verbose -no_clock -loops -generated_clocks}
    set structure [lsearch -all -inline -regexp [split $text \n] {^Warning|^Error}]
    result structure [llength $structure]
    note "clock and loop findings: [llength $structure]"
    foreach line [lrange $structure 0 29] {
        note "    $line"
    }

    # Exceptions that bound setup alone leave their endpoints without a hold check, so this count is for
    # information only
    with_output_to_variable text {check_setup -unconstrained_endpoints}
    set unconstrained 0
    regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
    result unconstrained $unconstrained
    note "unconstrained endpoints, for information: $unconstrained"

    # Slack
    set slack [dict create]
    foreach {side name} {max setup min hold} {
        set ends [sta::endpoint_violation_count $side]
        set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        if {abs($worst) > 1e20} {
            error "no $name check was found"
        }
        set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
        dict set slack $name [ns $worst]
        result ${name}_wns [ns $worst]
        result ${name}_tns [ns $total]
        result ${name}_failing $ends
        note [format "%-5s worst slack %8s ns, total negative %10s ns, %d endpoints failing" \
            $name [ns $worst] [ns $total] $ends]
    }

    # Worst paths
    set paths [file rootname [setting REPORT]].paths
    report_checks -path_delay max -group_path_count $path_count -digits 3 -fields {slew cap fanout} > $paths
    report_checks -path_delay min -group_path_count $path_count -digits 3 -fields {slew cap fanout} >> $paths
    note "worst paths: $paths"
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -group_path_count $path_count -sort_by_slack]
        foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
            note [format "    %s %8s  %-12s %s -> %s" $side [ns [sta::time_sta_ui [$end slack]]] \
                [$end path_group_name] [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
        }
    }

    set passed [expr {![llength $missing] && ![llength $messages] && ![llength $structure]
        && [dict get $slack setup] >= 0 && [dict get $slack hold] >= 0}]
    finish $passed
}
