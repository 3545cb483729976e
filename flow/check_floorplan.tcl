# Floorplan and scan targets of a level, held against its floorplan and placed DEF and against the flow's settings
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

# Targets
# Each pin zone is: port patterns, edge, first and last position along it, layers; a port takes the first zone that
# it matches. Macro rows are: master, name pattern, orientations, and a column's x where one is set.
array set target {
    cn_slice,die {810 925}
    cn_slice,blocks {}
    cn_slice,macros {
        {RM_IHPSG13_2P_512x16_c2_bm_bist {^u_sign[./]} MX {}}
        {RM_IHPSG13_1P_256x32_c2_bm_bist {^u_record[./]} R0 {}}
    }
    cn_slice,region {0 0 810 925}
    cn_slice,keep_outs {}
    cn_slice,cell_free {}
    cn_slice,pins {{{*} left 765 925 {Metal3 Metal5}}}
    cn_slice,power_pins {Metal5 left}
    cn_slice,taps {}
    cn_slice,start_utilization 0.62
    cn_slice,placed_utilization 0.70
    cn_slice,chains 3
    cn_slice,chain_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]}}
    cn_slice,through_blocks {}

    ldpc_dec,die {3240 2160}
    ldpc_dec,blocks {
        {u_slice0 0 1235 R180} {u_slice1 0 40 MY} {u_slice2 2430 1235 MX} {u_slice3 2430 40 R0}
    }
    ldpc_dec,region {0 0 3240 2160}
    ldpc_dec,keep_outs {}
    ldpc_dec,cell_free {{40 0 810 40} {2430 0 3240 40}}
    ldpc_dec,pins {
        {{clk_core rst_core_n} bottom 0 40 {Metal2 Metal4}}
        {{llr_* desc_*} left 1085 1115 {Metal3 Metal5}}
        {{out_*} right 1085 1115 {Metal3 Metal5}}
        {{*} bottom 810 2430 {Metal2 Metal4}}
    }
    ldpc_dec,power_pins {}
    ldpc_dec,taps {TopMetal1 5 5 810 2430}
    ldpc_dec,start_utilization 0.60
    ldpc_dec,placed_utilization 0.80
    ldpc_dec,chains 8
    ldpc_dec,through_blocks {u_slice0 u_slice1 u_slice2 u_slice3}
}
# Units that must lie in the union of given boxes: name pattern, boxes. The release's output buffer, whose read side
# takes out_ready, lies in the east end of the spine or the east bay under the decoded-bit buffer, next to its pins;
# the two boxes overlap, and a cell on their join is inside.
set target(cn_slice,units) {}
set target(ldpc_dec,units) {
    {{^u_release/u_output/out_} {{2100 812 2432 1370} {2428 962 3240 1040}}}
}
set target(ldpc_dec,macros) [list \
    [list RM_IHPSG13_1P_512x64_c2_bm_bist {^u_banks[./].*even} {R90 MXR90} {}] \
    [list RM_IHPSG13_1P_512x64_c2_bm_bist {^u_banks[./].*odd} {R90 MXR90} {}] \
    [list RM_IHPSG13_1P_512x64_c2_bm_bist {^u_release[./]} {R0 MX} {}] \
    [list RM_IHPSG13_1P_64x64_c2_bm_bist {^u_release[./]} {R0 MX} {}]]
set target(ldpc_dec,chain_ports) {}
for {set chain 12} {$chain < 20} {incr chain} {
    lappend target(ldpc_dec,chain_ports) [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set chain_limit 1500
set scan_enable_fanout_limit 8
set pin_face_depth 20

set passed 0
set failed 0
proc item {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

proc overlaps {box region} {
    lassign $region x1 y1 x2 y2
    return [expr {[$box xMin] < [dbu $x2] && [$box xMax] > [dbu $x1] && [$box yMin] < [dbu $y2] && [$box yMax] > [dbu $y1]}]
}

proc within {box region} {
    lassign $region x1 y1 x2 y2
    return [expr {[$box xMin] >= [dbu $x1] && [$box xMax] <= [dbu $x2] && [$box yMin] >= [dbu $y1] && [$box yMax] <= [dbu $y2]}]
}

# A box lies in the union of overlapping regions when, between every pair of neighbouring region edges across its
# width, the regions that span that strip cover its height
proc within_union {box regions} {
    set left [$box xMin]
    set right [$box xMax]
    set edges [list $left $right]
    foreach region $regions {
        foreach x [list [lindex $region 0] [lindex $region 2]] {
            set x [dbu $x]
            if {$x > $left && $x < $right} {
                lappend edges $x
            }
        }
    }
    set edges [lsort -integer -unique $edges]
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set x1 [lindex $edges $i]
        set x2 [lindex $edges [expr {$i + 1}]]
        set spans {}
        foreach region $regions {
            lassign [lmap value $region {dbu $value}] rx1 ry1 rx2 ry2
            if {$rx1 <= $x1 && $rx2 >= $x2} {
                lappend spans [list $ry1 $ry2]
            }
        }
        set reach [$box yMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y1 y2
            if {$y1 <= $reach && $y2 > $reach} {
                set reach $y2
            }
        }
        if {$reach < [$box yMax]} {
            return 0
        }
    }
    return 1
}

# Standard cells over the rows
proc utilization {} {
    set cells 0.0
    foreach inst [[block_of] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE"} {
            set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set rows 0.0
    foreach row [[block_of] getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + double([$box dx]) * [$box dy]}]
    }
    return [expr {$cells / $rows}]
}

# Routing levels that a supply shape takes: its layer, or both layers of a via
proc shape_levels {box} {
    if {![$box isVia]} {
        set level [[$box getTechLayer] getRoutingLevel]
        return [list $level $level]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}

proc top_layer_of {limits key} {
    set text [read [set handle [open $limits]]][close $handle]
    if {![regexp "\\\[routing\\\](.*?)(\\n\\\[|$)" $text -> section]} {
        return ""
    }
    regexp "$key *= *\"(\[^\"\]*)\"" $section -> layer
    return $layer
}

read_physical_views

# Settings
lassign $die_area die_x1 die_y1 die_x2 die_y2
item settings:die [expr {[list [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]] eq $target($level,die)}] \
    "die_area $die_area, target $target($level,die)"
set limits signoff/$level.limits.toml
set signal_top [top_layer_of $limits top_layer]
set supply_top [top_layer_of $limits top_supply_layer]
item settings:signal_layers [expr {[lindex $signal_layers end] eq $signal_top}] \
    "signal layers [join $signal_layers -], sign-off top layer $signal_top"
item settings:supply_layer [expr {$supply_top_layer eq $supply_top}] \
    "supply up to $supply_top_layer, sign-off top supply layer $supply_top"
item settings:chains [expr {$scan_chains == $target($level,chains) && $scan_chain_length <= $chain_limit}] \
    "$scan_chains chains of at most $scan_chain_length, target $target($level,chains) of at most $chain_limit"

# Utilization at the start, from the floorplan
read_def $::env(FLOW_FLOORPLAN_DEF)
set start [utilization]
item utilization:floorplan [expr {$start <= $target($level,start_utilization)}] \
    [format "%.1f%% of the rows, limit %.0f%%" [expr {100 * $start}] [expr {100 * $target($level,start_utilization)}]]
odb::dbChip_destroy [[ord::get_db] getChip]

read_def $::env(FLOW_DEF)
set block [block_of]
set die [$block getDieArea]
set tech [ord::get_db_tech]

item die [expr {[list [microns [$die dx]] [microns [$die dy]]] eq [lmap value $target($level,die) {expr {double($value)}}]}] \
    "[microns [$die dx]] x [microns [$die dy]] um"

set placed [utilization]
item utilization:placed [expr {$placed <= $target($level,placed_utilization)}] \
    [format "%.1f%% of the rows, limit %.0f%%" [expr {100 * $placed}] [expr {100 * $target($level,placed_utilization)}]]

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
item placement:all_placed [expr {$unplaced == 0}] "$unplaced instances without a place"

# Blocks at their corners, turned so that their pins face the centre line
foreach entry $target($level,blocks) {
    lassign $entry name x y orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        item block:$name 0 "missing"
        continue
    }
    set box [$inst getBBox]
    set at [list [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
    item block:$name [expr {$at eq [list [expr {double($x)}] [expr {double($y)}] $orientation]}] \
        "at $at, target $x $y $orientation"
}

# Macros: orientation, column, and a free strip in front of the pin edge
set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend outlines $inst
    }
}
set manufacturing_grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
foreach entry $target($level,macros) {
    lassign $entry master pattern orientations column
    foreach inst [find_instances $master $pattern] {
        set name [plain_name $inst]
        set orientation [$inst getOrient]
        set box [$inst getBBox]
        item macro:$name:orientation [expr {$orientation in $orientations}] "$orientation, allowed [join $orientations {, }]"
        item macro:$name:region [within $box $target($level,region)] \
            "[microns [$box xMin]] [microns [$box yMin]] to [microns [$box xMax]] [microns [$box yMax]]"
        item macro:$name:grid [expr {[$box xMin] % $manufacturing_grid == 0 && [$box yMin] % $manufacturing_grid == 0}] \
            "origin [microns [$box xMin]] [microns [$box yMin]], grid [microns $manufacturing_grid] um"
        if {$column ne {}} {
            item macro:$name:column [expr {abs([microns [$box xMin]] - $column) < 0.01}] \
                "x [microns [$box xMin]], column at $column"
        }
        # The pins lie along the master's bottom edge, which the orientation turns to one side
        set side [dict get {R0 down MY down MX up R180 up R90 east MYR90 east R270 west MXR90 west} $orientation]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}] x1 y1 x2 y2
        switch $side {
            up {set face [list $x1 $y2 $x2 [expr {$y2 + $pin_face_depth}]]}
            down {set face [list $x1 [expr {$y1 - $pin_face_depth}] $x2 $y1]}
            east {set face [list $x2 $y1 [expr {$x2 + $pin_face_depth}] $y2]}
            west {set face [list [expr {$x1 - $pin_face_depth}] $y1 $x1 $y2]}
        }
        set blocked {}
        foreach other $outlines {
            if {$other ne $inst && [overlaps [$other getBBox] $face]} {
                lappend blocked [plain_name $other]
            }
        }
        set inside [within [odb::new_Rect {*}[lmap value $face {dbu $value}]] \
            [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}]]
        item macro:$name:pins_face_logic [expr {$blocked eq {} && $inside}] \
            "pin edge $side, [expr {$blocked eq {} ? "free" : "blocked by [join $blocked {, }]"}]"
    }
}
set unmatched {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $blocks} {
        set known 0
        foreach entry $target($level,macros) {
            if {[string match [lindex $entry 0] $master] && [regexp [lindex $entry 1] [plain_name $inst]]} {
                set known 1
            }
        }
        if {!$known} {
            lappend unmatched [plain_name $inst]
        }
    }
}
item macro:all_known [expr {$unmatched eq {}}] "[llength $unmatched] macros with no target [join $unmatched {, }]"

# Macros and blocks clear of one another
set overlapping {}
for {set index 0} {$index < [llength $outlines]} {incr index} {
    set first [lindex $outlines $index]
    set box [$first getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
    foreach second [lrange $outlines [expr {$index + 1}] end] {
        if {[overlaps [$second getBBox] $region]} {
            lappend overlapping "[plain_name $first] and [plain_name $second]"
        }
    }
}
item macro:no_overlap [expr {$overlapping eq {}}] \
    "[llength $outlines] macros and blocks, [llength $overlapping] pairs overlap [lrange $overlapping 0 2]"

# Keep-outs free of cells, and of supply on Metal1 to Metal5
foreach region $target($level,keep_outs) {
    set cells 0
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $region]} {
            incr cells
        }
    }
    item keep_out:$region:cells [expr {$cells == 0}] "$cells instances"
    set shapes 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[lindex [shape_levels $box] 0] <= 5 && [overlaps $box $region]} {
                    incr shapes
                }
            }
        }
    }
    item keep_out:$region:supply [expr {$shapes == 0}] "$shapes supply shapes on Metal1 to Metal5"
}

# Areas free of cells, which the flow holds with placement blockages
foreach region $target($level,cell_free) {
    set cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK" && [overlaps [$inst getBBox] $region]} {
            incr cells
        }
    }
    item cell_free:$region [expr {$cells == 0}] "$cells instances"
}

# Units in their boxes
foreach unit $target($level,units) {
    lassign $unit pattern boxes
    set cells 0
    set outside {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" || ![regexp -- $pattern [plain_name $inst]]} {
            continue
        }
        incr cells
        if {![within_union [$inst getBBox] $boxes]} {
            lappend outside [plain_name $inst]
        }
    }
    item unit:$pattern [expr {$cells > 0 && $outside eq {}}] \
        "[expr {$cells - [llength $outside]}] of $cells cells in $boxes[expr {$outside eq {} ? "" : ", outside: [lrange $outside 0 2]"}]"
}

# Supply shapes: none above the top supply layer, and at the top none over a block beyond the depth of its pins
set too_high 0
set over_blocks 0
set top_level [[$tech findLayer $supply_top] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[lindex [shape_levels $box] 1] > $top_level} {
                incr too_high
            }
            foreach inst $outlines {
                if {[[$inst getMaster] getName] in $blocks} {
                    set inner [$inst getBBox]
                    set region [list [microns [expr {[$inner xMin] + [dbu 2.5]}]] [microns [$inner yMin]] \
                        [microns [expr {[$inner xMax] - [dbu 2.5]}]] [microns [$inner yMax]]]
                    if {[overlaps $box $region]} {
                        incr over_blocks
                    }
                }
            }
        }
    }
}
item supply:top_layer [expr {$too_high == 0}] "$too_high shapes above $supply_top"
if {$blocks ne {}} {
    item supply:over_blocks [expr {$over_blocks == 0}] "$over_blocks shapes inside a block's outline"
}

# Signal pins by side, one per track
set zone_of {}
set off_zone {}
set off_track {}
set shared_track {}
set seen {}
set counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set zone {}
    foreach entry $target($level,pins) {
        foreach pattern [lindex $entry 0] {
            if {[string match $pattern $name]} {
                set zone $entry
                break
            }
        }
        if {$zone ne {}} {
            break
        }
    }
    lassign $zone patterns edge begin end layers
    dict incr counts $edge
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
            switch $edge {
                left {set ok [expr {[$box xMin] == [$die xMin]}]; set along $centre_y}
                right {set ok [expr {[$box xMax] == [$die xMax]}]; set along $centre_y}
                bottom {set ok [expr {[$box yMin] == [$die yMin]}]; set along $centre_x}
                top {set ok [expr {[$box yMax] == [$die yMax]}]; set along $centre_x}
            }
            if {!$ok || $along < [dbu $begin] || $along > [dbu $end] || $layer ni $layers} {
                lappend off_zone $name
            }
            set grid [$block findTrackGrid [$tech findLayer $layer]]
            set tracks [expr {$edge in {left right} ? [$grid getGridY] : [$grid getGridX]}]
            if {[lsearch -sorted -integer $tracks $along] < 0} {
                lappend off_track $name
            }
            set key "$edge $layer $along"
            if {[dict exists $seen $key]} {
                lappend shared_track $name
            }
            dict set seen $key $name
        }
    }
}
dict for {edge count} $counts {
    puts "     $count signal pins on the $edge edge"
}

# Tracks in each zone on the west and east edges, against the pins that it holds
foreach entry $target($level,pins) {
    lassign $entry patterns edge begin end layers
    if {$edge ni {left right}} {
        continue
    }
    set tracks 0
    foreach layer $layers {
        foreach y [[$block findTrackGrid [$tech findLayer $layer]] getGridY] {
            if {$y > [dbu $begin] && $y < [dbu $end]} {
                incr tracks
            }
        }
    }
    set pins 0
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
                incr pins
                break
            }
        }
    }
    item pins:tracks:$edge:$begin-$end [expr {$pins <= $tracks}] "$pins pins, $tracks tracks on [join $layers { and }]"
}
item pins:sides [expr {$off_zone eq {}}] "[llength $off_zone] pins off their zone [lrange $off_zone 0 4]"
item pins:on_track [expr {$off_track eq {}}] "[llength $off_track] pins off the tracks [lrange $off_track 0 4]"
item pins:one_per_track [expr {$shared_track eq {}}] "[llength $shared_track] pins share a track [lrange $shared_track 0 4]"

# Blocks' signal pins on the tracks of this level
foreach inst $outlines {
    if {[[$inst getMaster] getName] ni $blocks} {
        continue
    }
    set off 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [odb::new_Rect {*}[chip_box $inst $box]]
                set layer [$box getTechLayer]
                set grid [$block findTrackGrid $layer]
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set position [expr {([$rect yMin] + [$rect yMax]) / 2}]
                    set tracks [$grid getGridY]
                } else {
                    set position [expr {([$rect xMin] + [$rect xMax]) / 2}]
                    set tracks [$grid getGridX]
                }
                if {[lsearch -sorted -integer $tracks $position] < 0} {
                    incr off
                }
                incr count
            }
        }
    }
    item block:[plain_name $inst]:pins_on_tracks [expr {$off == 0}] "$off of $count pins off this level's tracks"
}

# Power pins of a block, or the top's taps
if {$target($level,power_pins) ne {}} {
    lassign $target($level,power_pins) layer edge
    foreach name [list $power_net $ground_net] {
        set bterm [$block findBTerm $name]
        set count 0
        set wrong 0
        if {$bterm ne "NULL"} {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] == [$die xMin]} {
                        incr count
                    } else {
                        incr wrong
                    }
                }
            }
        }
        item power_pins:$name [expr {$count > 0 && $wrong == 0}] "$count on $layer at the $edge edge, $wrong elsewhere"
    }
}
if {$target($level,taps) ne {}} {
    lassign $target($level,taps) layer power_count ground_count begin end
    foreach name [list $power_net $ground_net] wanted [list $power_count $ground_count] {
        set count 0
        set wrong 0
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    set edge_ok [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
                    if {[[$box getTechLayer] getName] eq $layer && $edge_ok && [within $box [list $begin 0 $end [microns [$die yMax]]]]} {
                        incr count
                    } else {
                        incr wrong
                    }
                }
            }
        }
        item taps:$name [expr {$count == $wanted && $wrong == 0}] \
            "$count $layer taps on the north and south edges within $begin to $end, $wrong elsewhere, target $wanted"
    }
}

# No shapes on the chip's layer above the top supply layer
set chip_layers 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr chip_layers
            }
        }
    }
}
item pins:top_layer [expr {$chip_layers == 0}] "$chip_layers pin shapes above $supply_top"

# Ports that a net reaches through buffers
proc ports_reached {net} {
    set found [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[ports_reached $out]
            }
        }
    }
    return $found
}

# Scan chains, traced from each input through buffers, inverters and lockup latches. Timing repair may buffer the
# functional net that a chain shares with inverters, so each load carries the number of inversions on its way.
set scan_masters [dict values $scan_swap]
proc chain_loads {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$master in $::scan_masters && $pin eq "SCD"} {
            lappend found [list flop $inst {} $inversions]
        } elseif {$master eq $::scan_lockup_cell && $pin eq "D"} {
            foreach entry [chain_loads [[$inst findITerm Q] getNet] $inversions] {
                lappend found [lreplace $entry 2 2 lockup]
            }
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master match kind]} {
            set out [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend found {*}[chain_loads [$out getNet] [expr {$inversions + ($kind eq "inv")}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::chain_ends} {
            lappend found [list port $bterm {} $inversions]
        }
    }
    return $found
}

set chain_ends [lmap ports $target($level,chain_ports) {lindex $ports 1}]
set on_chains 0
set index 0
foreach ports $target($level,chain_ports) {
    lassign $ports in_name out_name
    set net [[$block findBTerm $in_name] getNet]
    set length 0
    set crossings 0
    set unlatched 0
    set inversions 0
    set problem ""
    set last ""
    set group ""
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            set problem "[llength $loads] chain loads after $length flops"
            break
        }
        lassign [lindex $loads 0] kind object latched inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            if {[$object getName] ne $out_name} {
                set problem "ends at [$object getName]"
            }
            break
        }
        set next_group [scan_group $object]
        if {$group ne "" && $next_group ne $group} {
            incr crossings
            if {$latched ne "lockup"} {
                incr unlatched
            }
        }
        set group $next_group
        incr length
        set last $object
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            set problem "[plain_name $object] has no output net"
            break
        }
        if {$length > 100000} {
            set problem "loops"
            break
        }
    }
    incr on_chains $length
    if {$problem eq "" && $last ne "" && [regexp $scan_first_stage [plain_name $last]]} {
        set problem "ends on the synchronizer first stage [plain_name $last]"
    }
    item chain:$in_name [expr {$problem eq "" && $length > 0 && $length <= $chain_limit && $unlatched == 0}] \
        "$length flops to $out_name, $crossings group crossings, $unlatched without lockup latch, $inversions inversions[expr {$problem eq "" ? "" : ", $problem"}]"
    incr index
}

set scan_flops 0
set plain_in_group 0
set enable_off 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
        incr scan_flops
        set enable [$inst findITerm SCE]
        if {[$enable getNet] eq "NULL" || [net_source [$enable getNet]] ne $scan_enable} {
            incr enable_off
        }
    } elseif {[dict exists $scan_swap $master] && [scan_group $inst] ne ""} {
        incr plain_in_group
    }
}
item chains:count [expr {$index == $target($level,chains)}] "$index chains, target $target($level,chains)"
item chains:all_flops [expr {$on_chains == $scan_flops && $plain_in_group == 0}] \
    "$on_chains of $scan_flops scan flops on the chains, $plain_in_group plain flops left in a scan group"
item chains:scan_enable [expr {$enable_off == 0}] "$enable_off scan flops whose SCE is not driven from $scan_enable"
set enable_net [[$block findBTerm $scan_enable] getNet]
set fanout [llength [$enable_net getITerms]]
item chains:scan_enable_tree [expr {$fanout <= $scan_enable_fanout_limit}] \
    "$scan_enable drives $fanout pins directly, limit $scan_enable_fanout_limit"

# The slices' own chains pass straight through the top
foreach name $target($level,through_blocks) {
    set inst [$block findInst $name]
    set slice [string index $name end]
    set wrong {}
    for {set bit 0} {$bit < 3} {incr bit} {
        set chain [expr {3 * $slice + $bit}]
        foreach {pin port} [list "scan_in\[$bit\]" "scan_in\[$chain\]" "scan_out\[$bit\]" "scan_out\[$chain\]"] {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || ([net_source $net] ne $port && $port ni [ports_reached $net])} {
                lappend wrong $pin
            }
        }
    }
    item chains:$name [expr {$wrong eq {}}] "scan pins joined to the top's ports[expr {$wrong eq {} ? "" : " except [join $wrong {, }]"}]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
