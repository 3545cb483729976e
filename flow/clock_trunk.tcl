# Designed trunk of the main clock: buffers at set points from the corner pin to the die centre, where the clock's
# gate and muxes stand, and trees built on the nets that the trunk feeds

set clock_port_net [[[block_of] findBTerm $tree_clock] getNet]

# Gate and muxes to the trunk's end
lassign [lindex $clock_trunk end] end_x end_y
foreach pattern $clock_trunk_end_cells {
    foreach inst [find_instances * $pattern] {
        $inst setLocation [dbu $end_x] [dbu $end_y]
        $inst setPlacementStatus PLACED
    }
}

# Trunk buffers, each driving the rest of the trunk on a wide, double-spaced rule
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_net $clock_port_net
set trunk_cells {}
foreach point $clock_trunk {
    assign_ndr -ndr clock_trunk -net [$trunk_net getName]
    set buffer [insert_buffer -net [$trunk_net getName] -buffer_cell $clock_trunk_buffer -location $point \
        -buffer_name clock_trunk -net_name clock_trunk]
    set inst [[block_of] findInst [get_full_name $buffer]]
    lappend trunk_cells $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set trunk_net [$iterm getNet]
        }
    }
}
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

# Tap nets: the trunk's last net, the outputs of the clock gates and muxes, and the other clocks' port nets
set tap_nets [list [$trunk_net getName]]
foreach inst [find_instances * $clock_network_cells] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend tap_nets [[$iterm getNet] getName]
        }
    }
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        if {$name ne $tree_clock && [[block_of] findBTerm $name] ne "NULL"} {
            lappend tap_nets [[[[block_of] findBTerm $name] getNet] getName]
        }
    }
}
puts "trunk: [llength $trunk_cells] buffers, trees on [llength $tap_nets] nets"

proc build_trees {} {
    clock_tree_synthesis -clk_nets $::tap_nets -buf_list $::clock_buffers -root_buf $::clock_root_buffer \
        -sink_clustering_size $::clock_cluster_size -max_skew $::clock_max_skew -latency_as_skew
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

proc register_arrivals {} {
    set found {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in [concat $::macros $::blocks]} {
            continue
        }
        set late [clock_arrival [get_full_name $pin] slow]
        if {$late ne ""} {
            dict set found [get_full_name $pin] $late
        }
    }
    return $found
}

# Delay cells ahead of clock pins until the latest of them comes within a step of the target
proc delay_clock_pins {paths offset target} {
    set pins [get_pins $paths]
    for {set count 0} {$count < $::clock_balance_cells} {incr count} {
        set late [tcl::mathfunc::max {*}[lmap path $paths {clock_arrival $path slow}]]
        set gap [expr {$target - $late - $offset}]
        if {$gap < $::clock_balance_step} {
            break
        }
        set cell [expr {$gap > $::clock_long_delay ? $::clock_long_delay_cell : $::clock_delay_cell}]
        insert_buffer -load_pins $pins -load_pins_on_diff_nets -buffer_cell $cell -buffer_name clock_balance \
            -net_name clock_balance
        estimate_parasitics -placement
    }
    return $count
}

build_trees

# Trees on separate nets are not balanced against each other. Registers far ahead of the rest, such as those on the
# ungated clock ahead of the gate, are held back by delay cells.
set arrivals [register_arrivals]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set early {}
dict for {path late} $arrivals {
    if {$late < $mean - $clock_max_skew / 2} {
        lappend early $path
    }
}
# A delay cell drives at most the Liberty fanout limit of 8 pins, so the early pins go in groups of 8
if {[llength $early]} {
    set count 0
    for {set first 0} {$first < [llength $early]} {incr first 8} {
        incr count [delay_clock_pins [lrange $early $first [expr {$first + 7}]] 0.0 $mean]
    }
    puts [format "trunk: %d registers ahead of the mean %.3f ns, now from %.3f ns, %d delay cells" [llength $early] \
        $mean [tcl::mathfunc::min {*}[lmap path $early {clock_arrival $path slow}]] $count]
}

# Each block's registers are brought to the mean of the top's, with the allowance for the top's routing, by delay
# cells ahead of its clock pin. The block's insertion comes from its routed timing view.
foreach inst [[block_of] getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
        continue
    }
    set insertion [block_insertion [[$inst getMaster] getName] slow]
    foreach iterm [$inst getITerms] {
        set path [iterm_path $iterm]
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] || ![sta::is_clock [get_pins $path]]} {
            continue
        }
        set count [delay_clock_pins [list $path] $insertion [expr {$mean + $block_clock_allowance}]]
        puts [format "trunk: %s at %.3f ns, its registers %.3f ns from the top's mean, %d delay cells" $path \
            [clock_arrival $path slow] [expr {[clock_arrival $path slow] + $insertion - $mean}] $count]
    }
}
