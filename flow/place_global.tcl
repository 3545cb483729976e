# Global placement
source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_swap
read_constraints
source $rc_setup

# Registers at the SRAM pins
# A read leaves 0.6 ns after the 6.4 ns access at the slow corner, so the registers that take each SRAM's outputs are
# held in a band along its pin edge. Without it the placer pulls the read registers towards their fanout in the spine and the
# read path needs a long buffered wire.
proc sequential {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc macro_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            incr count
        }
    }
    return $count
}

set block [block_of]
set held {}
set band_of {}
set port_held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [lsearch $macros [[$inst getMaster] getName]] < 0} {
        continue
    }
    set registers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"
            || [macro_count $net] != 1} {
            continue
        }
        set pin [$iterm getBBox]
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [sequential $cell] && ![dict exists $held $cell]} {
                lappend registers $cell
                dict set held $cell [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
            }
        }
    }
    if {$registers eq {}} {
        continue
    }

    # The band lies outside the macro along the edge that its signal pins face
    set box [$inst getBBox]
    set depth [dbu $port_register_depth]
    set halo [dbu [lindex $macro_halo 1]]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
            break
        }
    }
    lassign [chip_box $inst $pin_box] pin_x1 pin_y1 pin_x2 pin_y2
    set gaps [dict create \
        bottom [expr {$pin_y1 - [$box yMin]}] top [expr {[$box yMax] - $pin_y2}] \
        left [expr {$pin_x1 - [$box xMin]}] right [expr {[$box xMax] - $pin_x2}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    switch $side {
        top {set band [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $depth}]]}
        bottom {set band [list [$box xMin] [expr {[$box yMin] - $halo - $depth}] [$box xMax] [expr {[$box yMin] - $halo}]]}
        right {set band [list [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $halo + $depth}] [$box yMax]]}
        left {set band [list [expr {[$box xMin] - $halo - $depth}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]]}
    }
    set name "pins_[string map {/ _ . _} [plain_name $inst]]"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$band
    set group [odb::dbGroup_create $region $name]
    foreach cell $registers {
        $group addInst $cell
        dict set band_of $cell [list $side $band]
    }
    puts "place: [llength $registers] registers of [plain_name $inst] held in [lmap value $band {microns $value}]"
}

# Registers at the block's input pins
# The level above spends the whole cycle on the wire up to the pin, so a register that an input port alone feeds is
# held in a band along the pin's edge of the core. Left where its fanout pulls it, such a register sat up to 0.4 ns
# of wire inside the slice, and that counted against every path from the top (run r011).
set core [$block getCoreArea]
set depth [dbu $port_register_depth]
set port_bands {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted 0
    foreach pattern $port_registers {
        if {[string match $pattern $name]} {
            set wanted 1
        }
    }
    if {!$wanted || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {$iterm getInst}]
    if {$loads eq {} || [lsearch -exact [lmap cell $loads {sequential $cell}] 0] >= 0} {
        continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [dict create \
        left [expr {abs($pin_x - [$core xMin])}] right [expr {abs([$core xMax] - $pin_x)}] \
        bottom [expr {abs($pin_y - [$core yMin])}] top [expr {abs([$core yMax] - $pin_y)}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    switch $side {
        left {set band [list [$core xMin] [$core yMin] [expr {[$core xMin] + $depth}] [$core yMax]]}
        right {set band [list [expr {[$core xMax] - $depth}] [$core yMin] [$core xMax] [$core yMax]]}
        bottom {set band [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $depth}]]}
        top {set band [list [$core xMin] [expr {[$core yMax] - $depth}] [$core xMax] [$core yMax]]}
    }
    if {![dict exists $port_bands $side]} {
        set region [odb::dbRegion_create $block "ports_$side"]
        odb::dbBox_create $region {*}$band
        dict set port_bands $side [odb::dbGroup_create $region "ports_$side"]
    }
    foreach cell $loads {
        if {![dict exists $held $cell]} {
            [dict get $port_bands $side] addInst $cell
            dict set held $cell [list $pin_x $pin_y]
            dict set band_of $cell [list $side $band]
            dict set port_held $cell 1
        }
    }
}
puts "place: [dict size $port_held] registers held at the input pins of [join $port_registers {, }]"

set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]
# Cells that placement must keep as they are, such as the buffers on whose outputs the constraints define clocks.
# Timing-driven placement takes out buffers (run r030 lost the five shift clock buffers).
foreach inst [$block getInsts] {
    foreach pattern $kept_cells {
        if {[regexp -- $pattern [plain_name $inst]]} {
            $inst setDoNotTouch 1
        }
    }
}

# Areas that the level keeps free of cells
foreach box $placement_blockages {
    odb::dbBlockage_create [block_of] {*}[lmap value $box {dbu $value}]
}

set placement_options {}
if {$place_timing_driven} {
    lappend placement_options -timing_driven
}
global_placement -density $place_density {*}$placement_options

# Where the level asks for it, each register then moves along the band to the level of its own SRAM pin. The
# placer leaves a register where its fanout pulls it, up to 680 um from the pin along a 784 um edge at the top, and
# the SRAM output's own drive cannot carry that wire within the 0.6 ns that the read leaves (run r009).
set moved 0
if {!$registers_at_pins} {
    set band_of [dict filter $band_of script {cell place} {dict exists $port_held $cell}]
}
dict for {cell place} $band_of {
    lassign $place side band
    lassign [dict get $held $cell] pin_x pin_y
    lassign [$cell getLocation] x y
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    lassign $band band_x1 band_y1 band_x2 band_y2
    if {$side in {left right}} {
        set y [expr {min(max($pin_y - $height / 2, $band_y1), $band_y2 - $height)}]
    } else {
        set x [expr {min(max($pin_x - $width / 2, $band_x1), $band_x2 - $width)}]
    }
    $cell setLocation $x $y
    incr moved
}
puts "place: $moved registers moved level with their pins"

# Units held in boxes. A cell that the placer left outside its unit's boxes, or within four rows of their edges,
# moves inside one of them, as far past the margin as it lay before it, so that the moved cells keep their spread
# and legalization keeps them inside (runs r031 to r034: cells moved onto one line were legalized out again).
proc pull_inside {value low high} {
    if {$value < $low} {
        return [expr {min(2 * $low - $value, $high)}]
    }
    if {$value > $high} {
        return [expr {max(2 * $high - $value, $low)}]
    }
    return $value
}

set margin [dbu 15.12]
foreach unit $unit_boxes {
    lassign $unit pattern boxes
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" || ![regexp -- $pattern [plain_name $inst]]} {
            continue
        }
        set box [$inst getBBox]
        set width [$box dx]
        set height [$box dy]
        set best {}
        foreach region $boxes {
            lassign [lmap value $region {dbu $value}] x1 y1 x2 y2
            set x [pull_inside [$box xMin] [expr {$x1 + $margin}] [expr {$x2 - $width - $margin}]]
            set y [pull_inside [$box yMin] [expr {$y1 + $margin}] [expr {$y2 - $height - $margin}]]
            set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
        if {[lindex $best 0] > 0} {
            $inst setLocation [lindex $best 1] [lindex $best 2]
            incr moved
        }
    }
    puts "place: $moved cells of $pattern moved into $boxes"
}

save_stage 4_place_global
