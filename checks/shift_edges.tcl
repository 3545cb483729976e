# Spacing of the five groups' shift edges at their flops, flat, with propagated clocks
source checks/common.tcl

set corner [setting CORNER]
set limit [setting SPACING_NS]
set groups {0 1 2 3 4}

run_check [setting REPORT] "Shift edges of the five groups, both levels, $corner corner" {
    note "top netlist    [setting TOP_NETLIST]"
    note "slice netlist  [setting SLICE_NETLIST]"
    note "top SPEF       [setting TOP_SPEF]"
    note "slice SPEF     [setting SLICE_SPEF]"
    note "constraints    [setting SDC]"
    note ""

    set macros [read_libraries $corner]
    read_flat_design
    set missing [unannotated_nets]
    if {[llength $missing]} {
        error "[llength $missing] loaded nets have no parasitics, such as [lindex $missing 0]"
    }
    set messages [read_constraints [setting SDC] 1]
    if {[llength $messages]} {
        error "the constraints gave [llength $messages] messages, the first: [lindex $messages 0]"
    }

    # Arrivals by group
    # Times count from the rising edge of tck that starts the sequence, so each group's edge time is included.
    set table [file rootname [setting REPORT]].arrivals
    file delete $table
    note [format "%-13s %6s %-24s %9s %9s %9s %9s" clock flops levels edge "early min" "late max" spread]
    foreach group $groups {
        set clock shift_clk_g$group
        if {[get_clocks -quiet $clock] eq ""} {
            error "the constraints define no $clock"
        }
        set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
        set arrivals [rising_arrivals $clock [flop_clock_pins $clock $macros]]
        if {[llength $::unreached]} {
            error "$clock reaches [llength $::unreached] of its flops not at all, such as [lindex $::unreached 0]"
        }
        if {![dict size $arrivals]} {
            error "$clock clocks no flop"
        }
        write_arrivals $table $clock $arrivals
        set levels {}
        set early {}
        set late {}
        dict for {name times} $arrivals {
            dict incr levels [level_of $name]
            lappend early [list $name [lindex $times 0]]
            lappend late [list $name [lindex $times 1]]
        }
        set first($group) [lindex [lsort -real -index 1 $early] 0]
        set last($group) [lindex [lsort -real -index 1 $late] end]
        set level_text [join [lmap {level count} $levels {string cat $level:$count}] " "]
        note [format "%-13s %6d %-24s %9s %9s %9s %9s" $clock [dict size $arrivals] $level_text [ns $edge] \
            [ns [lindex $first($group) 1]] [ns [lindex $last($group) 1]] \
            [ns [expr {[lindex $last($group) 1] - [lindex $first($group) 1]}]]]
    }

    note "early and late arrival at every flop: $table"

    # Crossings
    # A chain passes from group k to group k + 1 only, so each crossing is held at its worst pair: the earliest
    # early edge of the later group against the latest late edge of the earlier one.
    note ""
    set passed 1
    set worst ""
    foreach group [lrange $groups 0 end-1] {
        set next [expr {$group + 1}]
        set spacing [expr {[lindex $first($next) 1] - [lindex $last($group) 1]}]
        result spacing_g${group}_g${next}_ns [ns $spacing]
        if {$worst eq "" || $spacing < $worst} {
            set worst $spacing
        }
        set verdict [expr {[ns $spacing] >= $limit ? "met" : "missed"}]
        if {$verdict eq "missed"} {
            set passed 0
        }
        note "g$group to g$next: [ns $spacing] ns, $verdict"
        note "    from [lindex $last($group) 0]"
        note "    to   [lindex $first($next) 0]"
    }
    result spacing_ns [ns $worst]
    note ""
    note "limit: $limit ns at every crossing"
    finish $passed
}
