# Views of several corners in one session, for repair and reports after the clock tree

proc read_corner_views {corners} {
    read_physical_views
    define_corners {*}$corners
    foreach corner $corners {
        set cell_suffix [dict get $::cell_lib_suffixes $corner]
        read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell$cell_suffix.lib
        foreach macro $::macros {
            read_liberty -corner $corner [macro_view $macro [dict get $::macro_lib_suffixes $corner]]
        }
        foreach block $::blocks {
            read_liberty -corner $corner $::env(FLOW_BLOCKS)/$block/${block}_$corner.lib
        }
    }
}

proc load_corner_stage {name corners} {
    read_corner_views $corners
    read_db $::build_dir/$name.odb
}

# Port budgets count from the mean clock arrival at the port registers once the tree stands, so the constraints
# are read again behind the tree and its parasitics.
proc read_constraints_behind_tree {} {
    read_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

# Capture mode as the flow times it: the capture constraints read over the functional ones, with scan_en free
proc capture_constraints {} {
    unset_case_analysis [get_ports $::scan_enable]
    read_sdc constraints/$::level/capture.sdc
    set_propagated_clock [all_clocks]
}

proc macro_clock_iterms {} {
    set found {}
    foreach inst [[block_of] getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $::macros} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $::macro_clock_pins && [$iterm getNet] ne "NULL"} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc iterm_path {iterm} {
    return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# Latest arrival of the rising clock edge at a pin, at the corner given
proc clock_arrival {pin corner} {
    set scene {}
    if {[llength [sta::scenes]] > 1} {
        set scene [list -scene $corner]
    }
    sta::with_output_to_variable text {report_arrival {*}$scene -digits 4 $pin}
    if {[regexp "\\($::tree_clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return $late
    }
    return ""
}

proc report_clock_arrivals {corner} {
    set registers {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in [concat $::macros $::blocks]} {
            continue
        }
        set late [clock_arrival [get_full_name $pin] $corner]
        if {$late ne ""} {
            lappend registers $late
        }
    }
    set macros {}
    foreach iterm [macro_clock_iterms] {
        set late [clock_arrival [iterm_path $iterm] $corner]
        if {$late ne ""} {
            lappend macros $late
        }
    }
    set registers [lsort -real $registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts [format "clock %s: %d registers, insertion %.3f to %.3f ns, mean %.3f, skew %.3f" $corner \
        [llength $registers] [lindex $registers 0] [lindex $registers end] $mean \
        [expr {[lindex $registers end] - [lindex $registers 0]}]]
    if {[llength $macros]} {
        set macros [lsort -real $macros]
        puts [format "clock %s: %d macro clock pins, %.3f to %.3f ns, %.3f ns ahead of the register mean" $corner \
            [llength $macros] [lindex $macros 0] [lindex $macros end] [expr {$mean - [lindex $macros end]}]]
    }
}

proc report_corner_slacks {corners} {
    foreach corner $corners {
        puts [format "slack %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
}

# Hold into the SRAMs keeps a wider margin than elsewhere: a pin's own hold uncertainty takes the place of the
# clock's there.
proc set_sram_hold_margin {} {
    foreach iterm [macro_clock_iterms] {
        set_clock_uncertainty -hold [expr {$::sram_hold_margin - $::hold_margin + 0.05}] [get_pins [iterm_path $iterm]]
    }
}

# Arrival at each hardened block's clock pin, and at its registers by the insertion that its timing model gives
proc report_block_clock_arrivals {corner} {
    if {![llength $::blocks]} {
        return
    }
    foreach inst [[block_of] getInsts] {
        if {[[$inst getMaster] getName] ni $::blocks} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || ![sta::is_clock [get_pins [iterm_path $iterm]]]} {
                continue
            }
            set late [clock_arrival [iterm_path $iterm] $corner]
            if {$late eq ""} {
                continue
            }
            set insertion [block_insertion [[$inst getMaster] getName] $corner]
            puts [format "clock %s: %s at %.3f ns, its registers at %.3f ns" $corner [iterm_path $iterm] $late \
                [expr {$late + $insertion}]]
        }
    }
}

# A block's insertion delay: its model's clock tree path at a clock slew of about 0.1 ns
proc block_insertion {block corner} {
    set in [open $::env(FLOW_BLOCKS)/$block/${block}_$corner.lib]
    set text [read $in]
    close $in
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} \
            $text -> template values]} {
        return 0.0
    }
    set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"} $template]
    regexp $pattern $text -> slews
    set best [lindex [split $values ,] 0]
    foreach slew [split $slews ,] value [split $values ,] {
        if {$slew <= 0.1} {
            set best $value
        }
    }
    return $best
}
