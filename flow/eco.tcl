# Timing ECO on the routed layout: setup and hold repaired on extracted parasitics, touched nets routed again
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

file delete $build_dir/11_eco.markers

load_corner_stage 10_route_detail $repair_corners
source $rc_setup
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]
read_constraints_behind_tree
set_sram_hold_margin

# Parasitics of the routed wires, scaled per corner as the final extraction does
proc read_extracted {name} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build_dir/$name.spef
    set in [open $::build_dir/$name.spef]
    set nominal [read $in]
    close $in
    foreach corner $::repair_corners {
        set out [open $::build_dir/${name}_$corner.spef w]
        puts -nonewline $out [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT [dict get $::extraction_scale $corner] PF"]
        close $out
        read_spef -corner $corner $::build_dir/${name}_$corner.spef
        file delete $::build_dir/${name}_$corner.spef
    }
    file delete $::build_dir/$name.spef
}

read_extracted eco_before
report_corner_slacks $repair_corners

# Capture mode bounds the trees of the resets and of scan_en, which the functional constraints hold still (the
# slice's reset port must reach every reset pin within 3 ns), so the routed layout is timed and repaired under the
# capture constraints as well. Run r033 missed that bound in the slice by 0.102 ns here and by 0.135 ns in
# sign-off, so capture keeps the same setup margin as the functional repair.
proc functional_constraints {} {
    read_constraints
    set_propagated_clock [all_clocks]
}

proc capture_setup {} {
    capture_constraints
    set slack [tcl::mathfunc::min {*}[lmap corner $::repair_corners {worst_slack -max -scene $corner}]]
    functional_constraints
    puts [format "eco: capture setup %.3f ns" $slack]
    return $slack
}

proc repair_capture {margin} {
    if {[capture_setup] < $margin} {
        capture_constraints
        repair_timing -setup -setup_margin $margin -skip_last_gasp
        functional_constraints
        capture_setup
    }
}

# Inputs that a net reaches, through the buffers and hold delay cells that repairs put on it. A buffer that drives a
# port counts as a load itself.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set cell [$iterm getInst]
        set output [$cell findITerm X]
        set master [[$cell getMaster] getName]
        if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && $output ne "NULL"
                && [$output getNet] ne "NULL"
                && ![llength [[$output getNet] getBTerms]]} {
            lappend loads {*}[net_loads [$output getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# A synchronizer's first stage may feed nothing but its second stage once scan_en is held low. A next flop's scan
# input is then closed, but a lockup latch or a scan output buffer after it is not (run r024: the host reset's first
# stage fed the lockup latch at its group's end, because the stitch, which orders flops by location, put the second
# stage directly ahead of it). Such pairs trade places on the chain, which adds no cell.
proc first_stage_swaps {} {
    set swaps {}
    foreach inst [[block_of] getInsts] {
        set first_scan [$inst findITerm SCD]
        set first_output [$inst findITerm Q]
        if {$first_scan eq "NULL" || $first_output eq "NULL" || [$first_output getNet] eq "NULL" ||
                ![regexp $::scan_first_stage [plain_name $inst]]} {
            continue
        }
        set loads [net_loads [$first_output getNet]]
        set seconds [lmap iterm $loads {
            if {[[$iterm getMTerm] getName] ne "D" || [[$iterm getInst] findITerm SCD] eq "NULL"} continue
            $iterm getInst
        }]
        set second [expr {[llength $seconds] == 1 ? [lindex $seconds 0] : ""}]
        set others [lmap iterm $loads {
            if {$second ne "" && [$iterm getInst] eq $second} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} continue
            set iterm
        }]
        if {![llength $others]} {
            continue
        }
        if {$second eq "" || [$first_scan getNet] ne [[$second findITerm Q] getNet]} {
            error "eco: [plain_name $inst] feeds more than its second stage, and that stage is not the flop ahead of it on\
                its chain"
        }
        lappend swaps [list $inst $second $others]
    }
    return $swaps
}

proc swap_first_stages {swaps} {
    foreach swap $swaps {
        lassign $swap first second others
        set first_scan [$first findITerm SCD]
        set second_scan [$second findITerm SCD]
        set chain_net [$second_scan getNet]
        set first_net [[$first findITerm Q] getNet]
        set second_net [[$second findITerm Q] getNet]
        $first_scan disconnect
        $second_scan disconnect
        $first_scan connect $chain_net
        $second_scan connect $first_net
        foreach iterm $others {
            $iterm disconnect
            $iterm connect $second_net
        }
        puts "eco: [plain_name $first] now ahead of [plain_name $second] on its chain"
    }
}

set first_stage_swaps [first_stage_swaps]

# A layout that already meets setup and hold at every corner is kept as it is
set met 1
foreach corner $repair_corners {
    if {[worst_slack -max -scene $corner] < -0.001 || [worst_slack -min -scene $corner] < -0.001} {
        set met 0
    }
}
# A level with blocks always goes on, for the delay cells at the blocks' scan inputs
if {![info exists eco_setup_extra]} {
    set eco_setup_extra 0.0
}
if {[capture_setup] < $setup_margin + $eco_setup_extra} {
    set met 0
}
if {$met && ![llength $blocks] && ![llength $first_stage_swaps]} {
    puts "eco: setup and hold met at every corner, layout unchanged"
    save_stage 11_eco
    # No router call, so the markers are those of detailed routing
    file copy -force $build_dir/10_route_detail.markers $build_dir/11_eco.markers
    exit
}

# Every port that switches keeps a buffer of its own: repairs can hang logic beside a port's buffer, and the
# buffering command skips inputs under case analysis, so each port is looked at one by one
proc buffer_ports_one_by_one {} {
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
        if {[llength $cells] == 1 && [string match $::port_buffer_pattern [lindex $cells 0]]} {
            continue
        }
        insert_buffer -net [$net getName] -buffer_cell $::buffer_cell -buffer_name port_buffer -net_name port_buffer
        incr added
    }
    return $added
}

# Terminals of every net before the repair, to find the nets whose wires no longer fit
proc net_terminals {} {
    set terminals [dict create]
    foreach net [[block_of] getNets] {
        set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [[$iterm getInst] getLocation]}]
        dict set terminals [$net getName] [lsort $pins]
    }
    return $terminals
}

# Nets that are new or whose pins changed or moved lose their wires and are routed again, then fill, and the
# extracted wires are read back
proc route_changes {before after} {
    set rerouted 0
    foreach net [[block_of] getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr rerouted
        }
    }
    puts "eco: $rerouted nets routed again"

    global_route -end_incremental
    detailed_route -output_drc $::build_dir/reports/eco_drc.rpt -bottom_routing_layer [lindex $::signal_layers 0] \
        -top_routing_layer [lindex $::signal_layers end] -droute_time_limit $::route_time_limit
    # A route that stops with violations left goes on from its wires in a further call (run r013 stopped with 7,
    # over the even bank 0's SRAM, and extraction then found shorts)
    for {set call 2} {$call <= 3 && [detailed_route_num_drvs] > 0} {incr call} {
        puts "eco: [detailed_route_num_drvs] routing violations left, detailed route call $call"
        detailed_route -output_drc $::build_dir/reports/eco_drc.rpt -bottom_routing_layer [lindex $::signal_layers 0] \
            -top_routing_layer [lindex $::signal_layers end] -droute_time_limit $::route_time_limit
    }
    set ::eco_markers [detailed_route_num_drvs]
    puts "eco: $::eco_markers router markers left (reports/eco_drc.rpt)"

    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
    check_antennas

    read_extracted eco_after
    report_corner_slacks $::repair_corners
}

proc worst_setup {} {
    return [tcl::mathfunc::min {*}[lmap corner $::repair_corners {worst_slack -max -scene $corner}]]
}

remove_fillers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set before [net_terminals]

# Blocks' clocks, sized again on the extracted wires
# The top's own tree grows from the placement estimate to the routed wires by an amount that differs from run to run
# (run r013: 0.25 ns, run r019: 0.03 ns), so the delay cell ahead of each block's clock pin is sized again here, to
# the master that brings the block's registers nearest the top's register mean. The block's insertion is read from
# its routed timing view at the slew that reaches its pin: a delay gate's slow edge at the pin (0.86 ns in run
# r023) took the slices' registers 0.15 ns past the top's latest.
proc block_insertion_at {block corner pin_slew} {
    set in [open $::env(FLOW_BLOCKS)/$block/${block}_$corner.lib]
    set text [read $in]
    close $in
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} \
            $text -> template values]} {
        error "eco: the timing view of $block gives no clock insertion"
    }
    regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"} $template] $text -> slews
    set slews [split $slews ,]
    set values [split $values ,]
    for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $pin_slew} {incr index} {}
    set low [lindex $slews [expr {$index - 1}]]
    set fraction [expr {($pin_slew - $low) / ([lindex $slews $index] - $low)}]
    set first [lindex $values [expr {$index - 1}]]
    return [expr {$first + $fraction * ([lindex $values $index] - $first)}]
}

if {[info exists block_clock_masters] && [llength $blocks]} {
    set corner [lindex $repair_corners 0]
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in [concat $macros $blocks]} {
            continue
        }
        set late [clock_arrival [get_full_name $pin] $corner]
        if {$late ne ""} {
            lappend arrivals $late
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set balance_cells {}
    foreach inst [[block_of] getInsts] {
        if {[[$inst getMaster] getName] ni $blocks} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set path [iterm_path $iterm]
            if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] || ![sta::is_clock [get_pins $path]]} {
                continue
            }
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![string match clock_balance* [$driver getName]]} {
                puts "eco: $path has no balance cell of its own"
                continue
            }
            set offsets {}
            foreach master $block_clock_masters {
                replace_cell [get_cells [plain_name $driver]] $master
                set slew [get_property [get_pins $path] slew_max_rise]
                lappend offsets $master [expr {[clock_arrival $path $corner] + [block_insertion_at \
                    [[$inst getMaster] getName] $corner $slew] - $mean}]
            }
            lappend balance_cells [list $path [plain_name $driver] $offsets]
        }
    }

    # The masters are chosen together, for the least span of the blocks' offsets and the top's mean, and then the
    # least total offset. Each block nearest the mean on its own left one slice 0.09 ns late and another 0.08 ns
    # early (run r039), 0.803 ns of skew against 0.8 ns.
    set choices {{}}
    foreach cell $balance_cells {
        set next {}
        foreach choice $choices {
            dict for {master offset} [lindex $cell 2] {
                lappend next [concat $choice [list [list $master $offset]]]
            }
        }
        set choices $next
    }
    set best {}
    foreach choice $choices {
        set offsets [lmap pick $choice {lindex $pick 1}]
        set span [expr {[tcl::mathfunc::max 0.0 {*}$offsets] - [tcl::mathfunc::min 0.0 {*}$offsets]}]
        set total [tcl::mathop::+ {*}[lmap offset $offsets {expr {abs($offset)}}]]
        if {$best eq {} || $span < [lindex $best 0] - 1e-6 ||
                (abs($span - [lindex $best 0]) <= 1e-6 && $total < [lindex $best 1])} {
            set best [list $span $total $choice]
        }
    }
    foreach cell $balance_cells pick [lindex $best 2] {
        lassign $cell path driver
        lassign $pick master offset
        replace_cell [get_cells $driver] $master
        puts [format "eco: %s through %s, its registers %.3f ns from the top's mean %.3f ns" $path $master $offset \
            $mean]
    }
}

# Shift mode: a top scan port reaches a slice's first scan flop behind the slice's own clock insertion, which the
# shift constraints' hold check sees and the functional repair does not, so every scan input of a block gets a
# chain of delay cells at its pin (shift runs at 150 ns, so setup does not feel them)
set delayed 0
foreach inst [[block_of] getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match {scan_in*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        for {set count 0} {$count < $block_scan_in_delay_cells} {incr count} {
            insert_buffer -load_pins [get_pins [iterm_path $iterm]] -buffer_cell $clock_long_delay_cell \
                -buffer_name scan_hold -net_name scan_hold
        }
        incr delayed
    }
}
puts "eco: $delayed block scan inputs behind delay cells"

# A scan input port into the level's own first flop is timed against the mean arrival of both levels' registers in
# the flat check, which comes later than this level's own (run r009: -0.041 ns of shift hold at the fast corner), so
# it gets delay cells as well
set delayed 0
if {[info exists port_scan_in_delay_cells] && $port_scan_in_delay_cells > 0} {
    foreach bterm [[block_of] getBTerms] {
        set net [$bterm getNet]
        if {![string match {scan_in*} [$bterm getName]] || $net eq "NULL"} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] in $blocks} continue
            set iterm
        }]
        if {[llength $loads] == 0} {
            continue
        }
        for {set count 0} {$count < $port_scan_in_delay_cells} {incr count} {
            insert_buffer -load_pins [get_pins [lmap iterm $loads {iterm_path $iterm}]] \
                -buffer_cell $clock_long_delay_cell -buffer_name scan_hold -net_name scan_hold
        }
        incr delayed
    }
}
puts "eco: $delayed scan input ports behind delay cells"

# Static test inputs of the blocks take a buffer beside the block's pin, so that their long wire ends on a cell's
# gate, next to the repair's diodes, and not on the block's pin, whose small gate sign-off counts at every layer
# (clean run of commit 1f68c6d: u_slice1/test_mode at 200.98 against 200 on Metal4, diodes beside it)
if {![info exists block_input_buffers]} {
    set block_input_buffers {}
}
set buffered 0
foreach inst [[block_of] getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $block_input_buffers || [$iterm getNet] eq "NULL"} {
            continue
        }
        insert_buffer -load_pins [get_pins [iterm_path $iterm]] -buffer_cell $buffer_cell -buffer_name block_input \
            -net_name block_input
        incr buffered
    }
}
puts "eco: $buffered block inputs behind buffers"
puts "eco: [buffer_ports_one_by_one] more port buffers"

# Sign-off's extraction can read the worst paths slower than this one, so setup keeps the level's extra margin
# Sign-off's extraction read SRAM input slews up to 21% above this one (runs r010 and r012), so the design repair
# keeps a margin on every slew limit. It runs again after each hold repair, because a hold cell can be left
# driving a long wire (a buf_1 with 400 um to a sign macro's address pin in r012). It read one load 0.6% above this
# one (run r038, a repair buffer at 301.7 fF against 300 fF), so a level may keep a margin on capacitance as well.
set design_margins [list -slew_margin $eco_slew_margin]
if {[info exists eco_cap_margin]} {
    lappend design_margins -cap_margin $eco_cap_margin
}
repair_design {*}$design_margins
puts "eco: [buffer_ports_one_by_one] more port buffers after the design repair"
repair_timing -setup -setup_margin [expr {$setup_margin + $eco_setup_extra}] -skip_last_gasp
repair_capture [expr {$setup_margin + $eco_setup_extra}]
repair_timing -hold -hold_margin $hold_margin
repair_design {*}$design_margins
report_corner_slacks $repair_corners
# After the repair, so that the swapped nets are routed with the repair's
swap_first_stages [first_stage_swaps]
detailed_placement
route_changes $before [net_terminals]

# Further rounds repair setup on the newly extracted wires while the slow corner misses the ECO's margin, since
# rerouting the changed nets can take back part of what the repair gained
if {![info exists eco_rounds]} {
    set eco_rounds 3
}
for {set round 2} {$round <= $eco_rounds && ([worst_setup] < $setup_margin + $eco_setup_extra ||
        [capture_setup] < $setup_margin + $eco_setup_extra)} {incr round} {
    puts "eco: round $round"
    remove_fillers
    global_route -start_incremental
    set before [net_terminals]
    repair_timing -setup -setup_margin [expr {$setup_margin + $eco_setup_extra}] -skip_last_gasp
    repair_capture [expr {$setup_margin + $eco_setup_extra}]
    repair_timing -hold -hold_margin $hold_margin
    repair_design {*}$design_margins
    report_corner_slacks $repair_corners
    detailed_placement
    route_changes $before [net_terminals]
}

save_stage 11_eco
write_result 11_eco.markers $eco_markers
