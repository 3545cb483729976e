# Hand-off views of a level from its routed layout: the abstract and the timing model at the corner of this session
# alone (FLOW_VIEW timing), or the constraints of one mode (FLOW_VIEW constraints, FLOW_MODE)
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

set view $::env(FLOW_VIEW)
set out_dir $::env(FLOW_HANDOFF)
file mkdir $out_dir

# The mode's constraints behind the tree: read twice, so that the port budgets count from the routed clock arrival
proc read_mode_behind_tree {mode} {
    read_sdc constraints/$::level/$mode.sdc
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc constraints/$::level/$mode.sdc
    set_propagated_clock [all_clocks]
}

# Latency of the rising edge at every register of a clock, midway between early and late, without the macros and
# hardened blocks. The functional clocks rise at time 0.
proc register_latencies {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in [concat $::macros $::blocks]} {
            continue
        }
        sta::with_output_to_variable text {report_arrival -digits 4 [get_full_name $pin]}
        if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $found
}

if {$view eq "timing"} {
    read_views
    read_db $build_dir/final.odb
    read_spef $build_dir/final_$corner.spef

    # The model would count the driving cells into every input arc, and the chip adds its own drivers
    rename set_driving_cell set_driving_cell_of_sdc
    proc set_driving_cell {args} {}
    read_mode_behind_tree func
    rename set_driving_cell ""
    rename set_driving_cell_of_sdc set_driving_cell

    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    }
    write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib

    # Clock latency at this corner: the registers' spread and mean, and the register that the port budgets name
    set report [open $out_dir/${design}_clocks_$corner.txt w]
    puts $report "# clock corner registers min_ns mean_ns max_ns reference_ns reference_pin"
    foreach clock [lmap object [all_clocks] {get_name $object}] {
        set latencies [register_latencies $clock]
        if {![dict size $latencies]} {
            continue
        }
        set values [lsort -real [dict values $latencies]]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set reference [lindex [at_mean_arrival $clock] 3]
        set reference_name [get_full_name $reference]
        puts $report [format "%s %s %d %.3f %.3f %.3f %.3f %s" $clock $corner [llength $values] [lindex $values 0] \
            $mean [lindex $values end] [dict get $latencies $reference_name] $reference_name]
    }
    close $report
    puts [read [open $out_dir/${design}_clocks_$corner.txt]]
} else {
    # Every corner is loaded, so that each budget's reference register lies near the mean at all three
    set mode $::env(FLOW_MODE)
    read_corner_views {slow typ fast}
    read_db $build_dir/final.odb
    foreach scene {slow typ fast} {
        read_spef -corner $scene $build_dir/final_$scene.spef
    }
    read_mode_behind_tree $mode
    write_sdc $out_dir/${design}_$mode.sdc.written

    # The driving cells name the cell alone, so that each corner's library supplies it, and the list of the flow's
    # libraries is left out
    set in [open $out_dir/${design}_$mode.sdc.written]
    set out [open $out_dir/${design}_$mode.sdc w]
    puts $out "# $design, $mode mode, for chip integration: propagated clocks, port budgets from the routed clock arrival"
    while {[gets $in line] >= 0} {
        if {[string match "# libraries:*" $line]} {
            continue
        }
        puts $out [regsub {^(set_driving_cell) -library \S+} $line {\1}]
    }
    close $in
    close $out
    file delete $out_dir/${design}_$mode.sdc.written
}
