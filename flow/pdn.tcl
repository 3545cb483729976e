# Power grid
source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

foreach {net patterns} $supply_pins {
    set kind [expr {$net eq $power_net ? "-power" : "-ground"}]
    foreach pattern $patterns {
        add_global_connection -net $net -pin_pattern $pattern $kind
    }
}
global_connect

# Rails, stripes and straps
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $followpin_width -followpins
foreach stripe $stripes {
    lassign $stripe layer net width offset pitch count extension
    set options {}
    if {$count > 0} {
        lappend options -number_of_straps $count
    }
    if {$extension eq "boundary"} {
        lappend options -extend_to_boundary
    }
    add_pdn_stripe -grid core -layer $layer -nets $net -width $width -offset $offset -pitch $pitch {*}$options
}
foreach pair $grid_connects {
    add_pdn_connect -grid core -layers $pair
}

# Memories: the core grid's Metal5 stripes cross their Metal4 supply pins
define_pdn_grid -name memories -macro -cells $macros -grid_over_boundary
foreach pair $macro_connects {
    add_pdn_connect -grid memories -layers $pair
}

pdngen -dont_add_pins

set block [block_of]
set die [$block getDieArea]
foreach name [list $power_net $ground_net] {
    set net [$block findNet $name]
    if {[$block findBTerm $name] eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
    }
}

# Blocks' power pins, each bridged to the end of the stripe of its net that runs at its height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
        continue
    }
    set bridges 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set swire [lindex [$net getSWires] 0]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set pin [odb::new_Rect {*}[chip_box $inst $box]]
                set layer [$box getTechLayer]
                set best {}
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
                        continue
                    }
                    if {[$wire yMin] > [$pin yMin] || [$wire yMax] < [$pin yMax]} {
                        continue
                    }
                    if {[$wire xMin] >= [$pin xMax]} {
                        set gap [expr {[$wire xMin] - [$pin xMax]}]
                        set span [list [$pin xMin] [expr {[$wire xMin] + [dbu 1]}]]
                    } elseif {[$wire xMax] <= [$pin xMin]} {
                        set gap [expr {[$pin xMin] - [$wire xMax]}]
                        set span [list [expr {[$wire xMax] - [dbu 1]}] [$pin xMax]]
                    } else {
                        continue
                    }
                    if {$best eq {} || $gap < [lindex $best 0]} {
                        set best [list $gap $span]
                    }
                }
                if {$best eq {}} {
                    error "pdn: no [$net getName] stripe runs at the height of a pin of [plain_name $inst]"
                }
                lassign [lindex $best 1] x_min x_max
                odb::dbSBox_create $swire $layer $x_min [$pin yMin] $x_max [$pin yMax] STRIPE
                incr bridges
            }
        }
    }
    puts "pdn: $bridges power pins of [plain_name $inst] bridged"
}

# A block's own power pins: the ends of its stripes on one edge
if {$power_pins ne {}} {
    lassign $power_pins pin_layer pin_edge pin_length
    foreach name [list $power_net $ground_net] {
        set bterm [$block findBTerm $name]
        set count 0
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $pin_layer} {
                    continue
                }
                if {$pin_edge eq "left" && [$box xMin] == [$die xMin]} {
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] \
                        [expr {[$box xMin] + [dbu $pin_length]}] [$box yMax]
                    $pin setPlacementStatus FIRM
                    incr count
                }
            }
        }
        puts "pdn: $count $name pins on $pin_layer at the $pin_edge edge"
        if {$count == 0} {
            error "pdn: no $pin_layer stripe of $name reaches the $pin_edge edge"
        }
    }
}

# Straps beside the blocks, where the level's settings ask for them
if {[info exists supply_straps]} {
    source [file join [file dirname [info script]] supply_straps.tcl]
}

# Taps: pins on the ends of the straps nearest each wanted place
foreach tap $taps {
    lassign $tap edge x name
    set best {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_top_layer} {
                continue
            }
            set reaches [expr {$edge eq "bottom" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [dbu $x])}]
            if {$reaches && ($best eq {} || $distance < [lindex $best 0])} {
                set best [list $distance $box]
            }
        }
    }
    if {$best eq {}} {
        error "pdn: no $name strap reaches the $edge edge"
    }
    set box [lindex $best 1]
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    if {$edge eq "bottom"} {
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] \
            [expr {[$box yMin] + [dbu $tap_length]}]
    } else {
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [expr {[$box yMax] - [dbu $tap_length]}] \
            [$box xMax] [$box yMax]
    }
    $pin setPlacementStatus FIRM
    puts "pdn: $name tap at x [microns [expr {([$box xMin] + [$box xMax]) / 2}]] on the $edge edge"
}

foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

save_stage 2_pdn
