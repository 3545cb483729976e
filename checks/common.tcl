# Set-up that the timing checks share: inputs, libraries, the flat design and the report

set top ldpc_dec
set block cn_slice

proc setting {name} {
    if {![info exists ::env(CHECK_$name)] || $::env(CHECK_$name) eq ""} {
        error "check: CHECK_$name is not set"
    }
    return $::env(CHECK_$name)
}

proc input_file {path} {
    if {![file isfile $path]} {
        error "check: missing input $path"
    }
    if {[file size $path] == 0} {
        error "check: empty input $path"
    }
    return $path
}

# Libraries
# The kit's settings give the cell library of the corner and where the macro views lie. The macro lists of both
# levels are read in interpreters of their own, so that the two settings files don't overwrite each other.
proc read_libraries {corner} {
    set ::env(FLOW_CORNER) $corner
    source flow/settings/kit.tcl
    set macros {}
    foreach level [list $::block $::top] {
        set settings [interp create]
        $settings eval [list source flow/settings/$level.tcl]
        lappend macros {*}[$settings eval {set macros}]
        interp delete $settings
    }
    foreach lib $cell_libs {
        read_liberty [input_file $lib]
    }
    foreach macro [lsort -unique $macros] {
        set found ""
        foreach folder [list $platform_dir/lib $sram_dir/lib] {
            if {[file exists $folder/$macro$macro_lib_suffix]} {
                set found $folder/$macro$macro_lib_suffix
                break
            }
        }
        if {$found eq ""} {
            error "check: no $corner view of $macro"
        }
        read_liberty $found
    }
    return [lsort -unique $macros]
}

# Flat design
# The top's netlist with the slices' netlists in place, each level with its own parasitics
proc read_flat_design {} {
    read_verilog [input_file [setting SLICE_NETLIST]]
    read_verilog [input_file [setting TOP_NETLIST]]
    if {![link_design -no_black_boxes $::top]} {
        error "check: the netlists don't link: a cell is in no netlist or library"
    }
    set slices [lsort [lmap cell [get_cells -filter "ref_name == $::block" *] {get_full_name $cell}]]
    if {![llength $slices]} {
        error "check: the top holds no $::block"
    }
    read_spef [input_file [setting TOP_SPEF]]
    foreach slice $slices {
        read_spef -path $slice [input_file [setting SLICE_SPEF]]
    }
    set ::slices $slices
    return $slices
}

# Loaded nets without parasitics, ahead of any case analysis. Constant nets (tie cells and buffers behind them)
# carry no timing, so the estimate leaves them out and they are not counted.
proc unannotated_nets {} {
    sta::find_logic_constants
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set found {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found \d+ } $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq "" && [get_ports -quiet $name] ne ""} {
            set pin [sta::get_port_pin [get_ports $name]]
        }
        if {$pin eq ""} {
            error "check: unannotated driver $name is no pin"
        }
        if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set loads 0
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            if {[[$pins next] is_load]} {
                incr loads
            }
        }
        $pins finish
        if {$loads} {
            lappend found $name
        }
    }
    return $found
}

# Constraints of a mode, with every message that reading them gives
proc read_constraints {sdc propagated} {
    if {$propagated} {
        set ::clock_tree_built 1
    }
    with_output_to_variable text {read_sdc [input_file $sdc]}
    if {$propagated} {
        set_propagated_clock [all_clocks]
    }
    return [lsearch -all -inline -regexp [split $text \n] {(?i)warning|error}]
}

# Report
# A report is a text file, and a result file beside it holds one figure a line as KEY VALUE for the summaries.
proc open_report {path title} {
    file mkdir [file dirname $path]
    set ::report [open $path.new w]
    set ::report_path $path
    set ::results {}
    set ::started [clock seconds]
    puts $::report $title
    puts $::report ""
}

proc note {text} {
    puts $::report $text
    puts $text
}

proc result {key value} {
    lappend ::results $key $value
}

proc close_report {verdict} {
    result seconds [expr {[clock seconds] - $::started}]
    note ""
    note "session time [expr {[clock seconds] - $::started}] s"
    note $verdict
    close $::report
    file rename -force $::report_path.new $::report_path
    set out [open [file rootname $::report_path].result w]
    foreach {key value} $::results {
        puts $out "$key $value"
    }
    puts $out "verdict $verdict"
    close $out
}

proc finish {passed} {
    close_report [expr {$passed ? "PASS" : "FAIL"}]
    exit [expr {!$passed}]
}

# The check's body, with any error turned into a failed report
proc run_check {report title body} {
    open_report $report $title
    if {[catch {uplevel #0 $body} message]} {
        close_report "FAIL: $message"
        exit 1
    }
}

proc ns {value} {
    set text [format %.3f $value]
    if {$text eq "-0.000"} {
        set text 0.000
    }
    return $text
}

# Clock sinks
# Clock pins of the rising-edge flops of a clock. The timer counts the SRAM macros as registers too, so they are
# left out by name. Clock gates and dividers are left out as well, since their outputs carry clocks on to the real
# sinks.
proc flop_clock_pins {clock macros} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $macros} continue
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {1 in [lmap output $outputs {sta::is_clock $output}]} continue
        lappend pins $pin
    }
    return $pins
}

# Clock pins of the SRAM macros
proc macro_clock_pins {macros} {
    set pins {}
    foreach macro $macros {
        foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[string match *_CLK [get_full_name $pin]]} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}

# {pin {early late}}: the arrival of the clock's rising edge as a rise at each pin, in ns from time 0, so that the
# edge's own time is included. A pin that the edge does not reach is listed in ::unreached.
proc rising_arrivals {clock pins} {
    set head "($clock ^) r "
    set found {}
    set ::unreached {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -digits 4 $pin}
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            lappend ::unreached [get_full_name $pin]
            continue
        }
        dict set found [get_full_name $pin] [list $early $late]
    }
    return $found
}

# Every arrival in a table beside the report, one pin a line
proc write_arrivals {path clock arrivals} {
    set out [open $path a]
    dict for {name times} $arrivals {
        puts $out [format "%-13s %9.4f %9.4f  %s" $clock {*}$times $name]
    }
    close $out
}

# The level that a pin belongs to: a slice instance, or the top
proc level_of {name} {
    foreach slice $::slices {
        if {[string match $slice/* $name]} {
            return $slice
        }
    }
    return $::top
}
