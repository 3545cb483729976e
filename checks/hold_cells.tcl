# Area of the hold repair's cells as a share of the standard-cell area, at each level
source checks/common.tcl

set limit [setting HOLD_SHARE_PCT]

# Hold repair names each cell that it adds hold<N>. Cells that it only resized keep their names and are not counted.
set hold_name {(^|/)hold[0-9]+$}

run_check [setting REPORT] "Hold repair cells against standard-cell area, both levels" {
    note "top netlist    [setting TOP_NETLIST]"
    note "slice netlist  [setting SLICE_NETLIST]"
    note "hold cells     instances named by the pattern $hold_name"
    note ""

    set macros [read_libraries slow]
    read_verilog [input_file [setting SLICE_NETLIST]]
    read_verilog [input_file [setting TOP_NETLIST]]

    note [format "%-10s %8s %12s %6s %10s %7s" level cells "area um2" hold "hold um2" share]
    set passed 1
    foreach level [list $block $top] {
        if {![link_design -no_black_boxes $level]} {
            error "the netlist of $level doesn't link"
        }

        # Standard cells of the level alone: no macro, no slice, no cell without signal pins (fill and decap)
        set cells 0
        set area 0.0
        set hold_cells {}
        set hold_area 0.0
        foreach cell [get_cells *] {
            set master [get_property $cell ref_name]
            if {$master in $macros || $master eq $block} continue
            set library_cell [get_lib_cells -quiet */$master]
            if {$library_cell eq ""} {
                error "$level: [get_full_name $cell] is a $master, which no library holds"
            }
            if {![llength [get_lib_pins -quiet -of_objects $library_cell]]} continue
            set cell_area [get_property $library_cell area]
            incr cells
            set area [expr {$area + $cell_area}]
            if {[regexp $hold_name [get_full_name $cell]]} {
                if {![get_property $library_cell is_buffer]} {
                    error "$level: [get_full_name $cell] matches the hold cells' names but is a $master, no buffer"
                }
                lappend hold_cells $master
                set hold_area [expr {$hold_area + $cell_area}]
            }
        }
        if {!$cells} {
            error "$level holds no standard cells"
        }
        set share [expr {100.0 * $hold_area / $area}]
        result ${level}_hold_cells [llength $hold_cells]
        result ${level}_share_pct [format %.2f $share]
        note [format "%-10s %8d %12.1f %6d %10.1f %6.2f%%" $level $cells $area [llength $hold_cells] $hold_area $share]

        # A level without any hold cell has not been through hold repair, or the names have changed
        if {![llength $hold_cells] || $share >= $limit} {
            set passed 0
        }
        if {![llength $hold_cells]} {
            note "    no hold repair cells in $level"
        }
        set kinds {}
        foreach master $hold_cells {
            dict incr kinds $master
        }
        dict for {master count} $kinds {
            note [format "    %5d %s" $count $master]
        }
    }
    note ""
    note "limit: a share under $limit% at each level"
    finish $passed
}
