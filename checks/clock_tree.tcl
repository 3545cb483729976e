# Insertion delay and skew of clk_core over both levels, flat, with propagated clocks
source checks/common.tcl

set corner [setting CORNER]
set insertion_limit [setting INSERTION_NS]
set skew_limit [setting SKEW_NS]
set clock clk_core

run_check [setting REPORT] "Insertion delay and skew of $clock, both levels, $corner corner" {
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

    # Sinks
    set flops [flop_clock_pins $clock $macros]
    set rams [macro_clock_pins $macros]
    set arrivals [rising_arrivals $clock [concat $flops $rams]]
    if {[llength $::unreached]} {
        error "$clock reaches [llength $::unreached] sink pins not at all, such as [lindex $::unreached 0]"
    }
    set ram_names [lmap pin $rams {get_full_name $pin}]
    set table [file rootname [setting REPORT]].arrivals
    file delete $table
    write_arrivals $table $clock $arrivals

    # By level
    # Skew is taken between late arrivals, so that it shows the tree's own imbalance. The spread from the earliest
    # early to the latest late arrival, which adds the derates, is given beside it.
    note [format "%-10s %6s %5s %9s %9s %9s %9s" level flops SRAMs "early min" "late min" "late max" spread]
    set levels [concat [list $::top] $::slices]
    set empty {}
    foreach level $levels {
        set early {}
        set late {}
        set flop_count 0
        set ram_count 0
        dict for {name times} $arrivals {
            if {[level_of $name] ne $level} continue
            lassign $times first last
            lappend early $first
            lappend late $last
            if {$name in $ram_names} {
                incr ram_count
            } else {
                incr flop_count
            }
        }
        if {![llength $late]} {
            lappend empty $level
            continue
        }
        note [format "%-10s %6d %5d %9s %9s %9s %9s" $level $flop_count $ram_count [ns [tcl::mathfunc::min {*}$early]] \
            [ns [tcl::mathfunc::min {*}$late]] [ns [tcl::mathfunc::max {*}$late]] \
            [ns [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]]
    }
    if {[llength $empty]} {
        error "$clock reaches no sink in $empty"
    }

    # Extremes
    set by_late [lsort -real -index 1 [lmap {name times} $arrivals {list $name [lindex $times 1] [lindex $times 0]}]]
    set latest [lindex $by_late end]
    set earliest [lindex $by_late 0]
    set by_early [lsort -real -index 2 $by_late]
    set insertion [lindex $latest 1]
    set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    set spread [expr {[lindex $latest 1] - [lindex [lindex $by_early 0] 2]}]
    result sinks [dict size $arrivals]
    result insertion_ns [ns $insertion]
    result skew_ns [ns $skew]
    result spread_ns [ns $spread]

    note ""
    note "sinks: [llength $flops] flop clock pins and [llength $rams] SRAM clock pins"
    note "insertion [ns $insertion] ns at [lindex $latest 0], limit $insertion_limit ns"
    note "skew      [ns $skew] ns, from [lindex $earliest 0], limit $skew_limit ns"
    note "spread    [ns $spread] ns with derates, from [lindex [lindex $by_early 0] 0]"
    note "early and late arrival at every sink: $table"

    # Latch enables of the slices' Q buffers lie behind clock gates and are no target's sinks, so their range is
    # given for information only
    set enables [all_registers -rise_clock $clock -level_sensitive -clock_pins]
    set latches [rising_arrivals $clock $enables]
    if {[dict size $latches]} {
        set late [lmap times [dict values $latches] {lindex $times 1}]
        note "latch enables, for information: [dict size $latches], late arrival\
            [ns [tcl::mathfunc::min {*}$late]] to [ns [tcl::mathfunc::max {*}$late]] ns"
    }

    note ""
    note "latest late arrivals"
    foreach entry [lrange [lreverse $by_late] 0 4] {
        note "    [ns [lindex $entry 1]]  [lindex $entry 0]"
    }
    note "earliest late arrivals"
    foreach entry [lrange $by_late 0 4] {
        note "    [ns [lindex $entry 1]]  [lindex $entry 0]"
    }

    finish [expr {[ns $insertion] <= $insertion_limit && [ns $skew] <= $skew_limit}]
}
