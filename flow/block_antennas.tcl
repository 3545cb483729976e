# Diode cells beside the inputs of hardened blocks and beside the gates that the blocks drive

set antenna_master [[ord::get_db] findMaster $antenna_cell]
set core [[block_of] getCoreArea]
set antenna_count 0

proc place_antenna {net x y} {
    global antenna_master core antenna_count antenna_pin
    set width [$antenna_master getWidth]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$antenna_master getHeight])}]
    set inst [odb::dbInst_create [block_of] $antenna_master block_antenna_$antenna_count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm $antenna_pin] connect $net
    incr antenna_count
}

foreach inst [[block_of] getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set mpin [lindex [[$iterm getMTerm] getMPins] 0]
            lassign [chip_box $inst [lindex [$mpin getGeometry] 0]] x1 y1 x2 y2
            place_antenna $net $x1 $y1
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ni $blocks} {
                    lassign [[$load getInst] getLocation] x y
                    place_antenna $net $x $y
                }
            }
        }
    }
}
puts "antennas: $antenna_count cells beside the blocks' inputs and the gates they drive"

global_connect
detailed_placement
check_placement -verbose
