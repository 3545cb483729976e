# Supply straps beside the blocks, from the die's south edge to its north edge
# Each row of supply_straps is: net, left and right edge in um. The grid's own shapes of the other net under a strap
# are taken out, every block power pin of the net gets a Metal5 stub across the strap, and the strap gets TopVia1
# arrays wherever Metal5 of its net crosses it. The taps then stand on the straps' ends.

set block [block_of]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set strap_layer [$tech findLayer $supply_top_layer]
set stub_layer [$tech findLayer Metal5]
set cut_layer [$tech findLayer TopVia1]
set strap_spacing [$strap_layer getSpacing]

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc touches_layer {box layer} {
    if {![$box isVia]} {
        return [expr {[$box getTechLayer] eq $layer}]
    }
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    return [expr {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer}]
}

# TopVia1 array filling a crossing, cut and space as the grid's own (0.42 um), 0.42 um inside the strap
proc crossing_via {width height} {
    set cut 420
    set margin 420
    set columns [expr {($width - 2 * $margin + $cut) / (2 * $cut)}]
    set rows [expr {($height - 2 * $margin + $cut) / (2 * $cut)}]
    if {$columns < 1 || $rows < 1} {
        return NULL
    }
    set name "strap_via_${width}_${height}"
    set via [$::block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set x_enclosure [expr {($width - (2 * $columns - 1) * $cut) / 2}]
    set y_enclosure [expr {($height - (2 * $rows - 1) * $cut) / 2}]
    set via [odb::dbVia_create $::block $name]
    set params [odb::dbViaParams]
    $params setCutLayer $::cut_layer
    $params setBottomLayer $::stub_layer
    $params setTopLayer $::strap_layer
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $cut
    $params setYCutSpacing $cut
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $params setXBottomEnclosure $x_enclosure
    $params setYBottomEnclosure $y_enclosure
    $params setXTopEnclosure $x_enclosure
    $params setYTopEnclosure $y_enclosure
    $via setViaParams $params
    return $via
}

# Room for the straps
foreach strap $supply_straps {
    lassign $strap name left right
    set x1 [expr {[dbu $left] - $strap_spacing}]
    set x2 [expr {[dbu $right] + $strap_spacing}]
    set doomed {}
    foreach other [list $power_net $ground_net] {
        if {$other eq $name} {
            continue
        }
        foreach swire [[$block findNet $other] getSWires] {
            foreach box [$swire getWires] {
                if {[touches_layer $box $strap_layer] && [overlaps $box $x1 [$die yMin] $x2 [$die yMax]]} {
                    lappend doomed $box
                }
            }
        }
    }
    foreach box $doomed {
        odb::dbSBox_destroy $box
    }
    puts "straps: [llength $doomed] shapes of the other net cleared from $left to $right um"
}

# Straps
foreach strap $supply_straps {
    lassign $strap name left right
    set swire [lindex [[$block findNet $name] getSWires] 0]
    odb::dbSBox_create $swire $strap_layer [dbu $left] [$die yMin] [dbu $right] [$die yMax] STRIPE
}

# Stubs from each block power pin across the nearest strap of its net
set stubs 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set swire [lindex [$net getSWires] 0]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $stub_layer} {
                    continue
                }
                lassign [chip_box $inst $box] pin_x1 pin_y1 pin_x2 pin_y2
                set best {}
                foreach strap $supply_straps {
                    lassign $strap name left right
                    if {$name ne [$net getName]} {
                        continue
                    }
                    if {[dbu $left] >= $pin_x2} {
                        set reach [list $pin_x1 [dbu $right]]
                        set gap [expr {[dbu $left] - $pin_x2}]
                    } elseif {[dbu $right] <= $pin_x1} {
                        set reach [list [dbu $left] $pin_x2]
                        set gap [expr {$pin_x1 - [dbu $right]}]
                    } else {
                        continue
                    }
                    if {$best eq {} || $gap < [lindex $best 0]} {
                        set best [list $gap $reach]
                    }
                }
                if {$best eq {}} {
                    continue
                }
                lassign [lindex $best 1] x1 x2
                odb::dbSBox_create $swire $stub_layer $x1 $pin_y1 $x2 $pin_y2 STRIPE
                incr stubs
            }
        }
    }
}
puts "straps: $stubs block power pins stubbed"

# Vias wherever Metal5 of a strap's net crosses it, in place of the grid's own there
set vias 0
foreach strap $supply_straps {
    lassign $strap name left right
    set x1 [dbu $left]
    set x2 [dbu $right]
    set swire [lindex [[$block findNet $name] getSWires] 0]
    set crossings {}
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $stub_layer} {
                continue
            }
            if {[$box xMin] <= $x1 && [$box xMax] >= $x2} {
                dict set crossings "[$box yMin] [$box yMax]" 1
            }
        }
    }
    foreach span [dict keys $crossings] {
        lassign $span y1 y2
        set doomed {}
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] && [touches_layer $box $strap_layer] && [overlaps $box $x1 $y1 $x2 $y2]} {
                    lappend doomed $box
                }
            }
        }
        foreach box $doomed {
            odb::dbSBox_destroy $box
        }
        set via [crossing_via [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        if {$via eq "NULL"} {
            continue
        }
        odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
        incr vias
    }
}
puts "straps: $vias via arrays"
