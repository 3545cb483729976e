# Scan chains stitched by location after global placement
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

load_stage 4_place_global

set block [block_of]
set die [$block getDieArea]

# Place of a point on a Hilbert curve over the die, so that flops close on the curve are close on the die
proc hilbert_index {x y} {
    set size 1024
    set x [expr {min($size - 1, int(double($x - [$::die xMin]) / [$::die dx] * $size))}]
    set y [expr {min($size - 1, int(double($y - [$::die yMin]) / [$::die dy] * $size))}]
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc location {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Cells that the stitch adds start on top of a flop, and detailed placement moves them aside
proc place_beside {inst reference} {
    lassign [location $reference] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Scan flops by group, then along the curve
set scan_masters [dict values $scan_swap]
set group_order [lmap group $scan_groups {lindex $group 0}]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set group [scan_group $inst]
    if {$group eq ""} {
        error "scan: [plain_name $inst] is a scan flop outside every group"
    }
    lassign [location $inst] x y
    lappend flops [list [lsearch $group_order $group] [hilbert_index $x $y] $inst $group]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set count [llength $flops]
set length [expr {($count + $scan_chains - 1) / $scan_chains}]
puts "scan: $count flops in $scan_chains chains of at most $length"
if {$length > $scan_chain_length} {
    error "scan: chains of $length flops exceed $scan_chain_length"
}

# Lockup latch on the chain after a flop, open while that flop's clock is low, so that the next stage sees each bit
# half a shift period after the flop takes it
proc add_lockup {name data_net flop} {
    global block lockup_master tie_master
    set latch [odb::dbInst_create $block $lockup_master $name]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_high]
    set latch_net [odb::dbNet_create $block ${name}_q]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $data_net
    [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm Q] connect $latch_net
    place_beside $latch $flop
    place_beside $tie $flop
    return $latch_net
}

set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set tie_master [[ord::get_db] findMaster $tie_high_cell]
set lockup_master [[ord::get_db] findMaster $scan_lockup_cell]
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set lockups 0
if {![info exists scan_end_tree]} {
    set scan_end_tree ""
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set in_term [$block findBTerm [lindex $scan_in $chain]]
    set out_term [$block findBTerm [lindex $scan_out $chain]]

    # Start at the end nearer the chain's input pin
    lassign [location $in_term] pin_x pin_y
    lassign [location [lindex $members 0 2]] first_x first_y
    lassign [location [lindex $members end 2]] last_x last_y
    if {abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)} {
        set members [lreverse $members]
    }

    # No chain ends on a synchronizer's first stage: the last flop trades places with the nearest one that is not
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        if {![regexp $scan_first_stage [plain_name [lindex $members $index 2]]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan: chain $chain holds synchronizer first stages alone"
    }
    set last [lindex $members end]
    lset members end [lindex $members $index]
    lset members $index $last

    set previous_net [$in_term getNet]
    set previous_flop ""
    set previous_group ""
    foreach member $members {
        lassign $member order curve inst group

        # Lockup latch where the chain passes into another group's clock tree
        if {$previous_group ne "" && $group ne $previous_group} {
            set name scan_lockup_$lockups
            set previous_net [add_lockup $name $previous_net $previous_flop]
            incr lockups
            puts "scan: chain $chain passes from $previous_group to $group through $name"
        }

        [$inst findITerm SCD] connect $previous_net
        [$inst findITerm SCE] connect $scan_enable_net
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous_net [$q getNet]
        set previous_flop $inst
        set previous_group $group
    }

    # The output pin's budget follows the mean clock arrival of the group, which is that of the scan_end_tree. A
    # chain that ends on another tree of the group ends on a lockup latch beside its last flop, so that the pin
    # changes at the falling edge of that flop's clock (run r013: host tree 2 ns ahead, output hold -1.3 ns).
    if {$scan_end_tree ne "" && $previous_group ne $scan_end_tree} {
        set previous_net [add_lockup scan_lockup_end_$chain $previous_net $previous_flop]
        puts "scan: chain $chain ends on the $previous_group tree, behind scan_lockup_end_$chain"
    }

    # The output pin loses its tie and takes a buffer from the chain's end
    set out_net [$out_term getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match "sg13g2_tie*" [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $out_net
    place_beside $buffer $previous_flop

    puts "scan: chain $chain from [$in_term getName] to [$out_term getName]: [llength $members] flops,\
        last [plain_name $previous_flop]"
}

global_connect
save_stage 5_scan_stitch
