# Reset trees: the synchronizer's output to one buffer a region, each driving the reset pins in its region

# The synthesized core reset is one net to every register, and the design repair strung a chain of buffers along
# its placement: the slices' reset pins sat 40 buffers deep, 5.3 ns from the synchronizer, and the far banks' BIST
# registers missed recovery (runs r018a and r018b). Here the loads are split by a grid over the die into regions,
# each with its own buffer at the middle of its loads, so that the repair buffers a short net to each region and
# then each region's net on its own.
set block [block_of]
set buffer_master [[ord::get_db] findMaster $reset_tree_buffer]
foreach tree $reset_trees {
    lassign $tree name driver_pattern driver_pin region_size
    set driver [find_instances * $driver_pattern]
    if {[llength $driver] != 1} {
        error "reset tree $name: [llength $driver] instances match $driver_pattern"
    }
    set root_net [[$driver findITerm $driver_pin] getNet]

    # Loads by region
    set regions {}
    set size [dbu $region_size]
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        dict lappend regions [list [expr {$x / $size}] [expr {$y / $size}]] [list $iterm $x $y]
    }

    set count 0
    dict for {region loads} $regions {
        lassign $region column row
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        # The net takes the buffer's name with its pin's, since a netlist may not name a cell and a net alike
        set buffer [odb::dbInst_create $block $buffer_master ${name}_${column}_${row}]
        set net [odb::dbNet_create $block ${name}_${column}_${row}_x]
        [$buffer findITerm A] connect $root_net
        [$buffer findITerm X] connect $net
        foreach load $loads {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        incr count
    }
    puts "reset tree $name: [tcl::mathop::+ {*}[lmap loads [dict values $regions] {llength $loads}]] pins from\
        [plain_name $driver]/$driver_pin in $count regions of $region_size um"
}
