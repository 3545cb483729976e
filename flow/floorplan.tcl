# Floorplan: outline, rows, tracks, macros and pins
source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# Rows from the core's own corner, which initialize_floorplan rounds to whole sites and rows of the die
set block [block_of]
set first_row [lindex [$block getRows] 0]
set row_site [$first_row getSite]
lassign $core_area core_x core_y core_right core_top
if {[$first_row getOrigin] ne [list [dbu $core_x] [dbu $core_y]]} {
    foreach row [$block getRows] {
        odb::dbRow_destroy $row
    }
    set columns [expr {([dbu $core_right] - [dbu $core_x]) / [$row_site getWidth]}]
    set count [expr {([dbu $core_top] - [dbu $core_y]) / [$row_site getHeight]}]
    for {set index 0} {$index < $count} {incr index} {
        odb::dbRow_create $block ROW_$index $row_site [dbu $core_x] \
            [expr {[dbu $core_y] + $index * [$row_site getHeight]}] [expr {$index % 2 ? "MX" : "R0"}] \
            HORIZONTAL $columns [$row_site getWidth]
    }
    $block setCoreArea [odb::new_Rect [dbu $core_x] [dbu $core_y] \
        [expr {[dbu $core_x] + $columns * [$row_site getWidth]}] \
        [expr {[dbu $core_y] + $count * [$row_site getHeight]}]]
    puts "floorplan: $count rows from y $core_y"
}

# Rows under the level's floor are left out: a row on the die's edge draws half its rail and the cells' wells past
# the outline
if {[info exists row_floor]} {
    set dropped 0
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] < [dbu $row_floor]} {
            odb::dbRow_destroy $row
            incr dropped
        }
    }
    puts "floorplan: $dropped rows under y $row_floor left out"
}

# Tracks
lassign $track_pitch x_pitch y_pitch
lassign $track_offset x_offset y_offset
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}
foreach {layer values} $top_tracks {
    lassign $values layer_x_pitch layer_y_pitch layer_x_offset layer_y_offset
    make_tracks $layer -x_pitch $layer_x_pitch -y_pitch $layer_y_pitch \
        -x_offset $layer_x_offset -y_offset $layer_y_offset
}

# Macros and blocks, found by master and name
set placements $macro_placement
if {[info exists block_placement]} {
    set placements [concat $block_placement $placements]
}
foreach placement $placements {
    lassign $placement master pattern slots
    set found [find_instances $master $pattern]
    if {[llength $found] != [llength $slots]} {
        error "floorplan: [llength $found] instances of $master match $pattern, [llength $slots] places are set"
    }
    foreach inst $found slot $slots {
        lassign $slot x y orientation
        $inst setOrient $orientation
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        puts "floorplan: [plain_name $inst] at $x $y $orientation"
    }
}
foreach inst [[block_of] getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "floorplan: [plain_name $inst] ([[$inst getMaster] getName]) has no place"
    }
}

# Rows stop short of every macro and block by the halo
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Pins by side, each port on the first side whose patterns it matches
set unplaced {}
foreach bterm [[block_of] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend unplaced [$bterm getName]
    }
}
set horizontal {}
set vertical {}
foreach side $pin_sides {
    lassign $side patterns edge begin end layers
    set names {}
    foreach name $unplaced {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {$names eq {}} {
        continue
    }
    set unplaced [lmap name $unplaced {
        if {$name in $names} {
            continue
        }
        set name
    }]
    set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
    foreach layer $layers {
        if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
            if {$layer ni $horizontal} {lappend horizontal $layer}
        } elseif {$layer ni $vertical} {
            lappend vertical $layer
        }
    }
    puts "floorplan: [llength $names] pins on $edge $begin-$end ([join $layers {, }])"
}
if {$unplaced ne {}} {
    error "floorplan: no side is set for [join $unplaced {, }]"
}
if {$vertical eq {}} {
    set vertical Metal2
}
if {$horizontal eq {}} {
    set horizontal Metal3
}

# Pins on the south and north edges keep clear of the upright supply straps, whose via stacks reach the edge rails
set excluded {}
set die_right [microns [[[block_of] getDieArea] xMax]]
foreach stripe $stripes {
    lassign $stripe layer net width offset pitch
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] ne "VERTICAL"} {
        continue
    }
    for {set x [expr {$core_x + $offset}]} {$x < $die_right} {set x [expr {$x + $pitch}]} {
        foreach edge {bottom top} {
            lappend excluded -exclude [format "%s:%.2f-%.2f" $edge [expr {$x - $width / 2 - 1}] \
                [expr {$x + $width / 2 + 1}]]
        }
    }
}
place_pins -hor_layers $horizontal -ver_layers $vertical -min_distance 1 -min_distance_in_tracks -corner_avoidance 0 \
    {*}$excluded

# Cells keep clear of the pin ranges by pin_keepout, since a pin's shape at the edge can shut in the pins of a cell
# in the edge row
if {$pin_keepout > 0} {
    set die [[block_of] getDieArea]
    set depth [dbu $pin_keepout]
    foreach side $pin_sides {
        lassign $side patterns edge begin end
        set begin [dbu $begin]
        set end [dbu $end]
        switch $edge {
            bottom {set box [list $begin [$die yMin] $end [expr {[$die yMin] + $depth}]]}
            top {set box [list $begin [expr {[$die yMax] - $depth}] $end [$die yMax]]}
            left {set box [list [$die xMin] $begin [expr {[$die xMin] + $depth}] $end]}
            right {set box [list [expr {[$die xMax] - $depth}] $begin [$die xMax] $end]}
        }
        odb::dbBlockage_create [block_of] {*}$box
    }
    puts "floorplan: cells keep $pin_keepout um clear of [llength $pin_sides] pin ranges"
}

report_design_area
save_stage 1_floorplan
