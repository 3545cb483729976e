# Final database, netlist, parasitics at the slow and fast corners, and timing on them
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

foreach result {final.slack final.unrouted final.supply} {
    file delete $build_dir/$result
}

load_corner_stage 11_eco $repair_corners
source $rc_setup

# The database and DEF are written ahead of extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# Signal nets that join two pins or more and have no wires. Where every net has wires but design_is_routed still
# finds a pin open, that counts as one more. This and the supply count come ahead of extraction, which can stop on
# an open net, so that both are on record then too.
set unrouted {}
foreach net [[block_of] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
puts "finish: [llength $unrouted] signal nets without wires [lrange $unrouted 0 9]"
if {![design_is_routed -verbose] && ![llength $unrouted]} {
    lappend unrouted {pins left open}
}
write_result final.unrouted [llength $unrouted]

# Supply pins off a net of their own kind, and supply nets whose shapes and pins do not all join
set loose {}
foreach inst [[block_of] getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind)} {
            lappend loose [iterm_path $iterm]
        }
    }
}
puts "finish: [llength $loose] supply pins off a net of their kind [lrange $loose 0 9]"
set supply_faults [llength $loose]
foreach net [list $power_net $ground_net] {
    set report $build_dir/reports/supply_$net.rpt
    file delete $report
    if {[catch {check_power_grid -net $net -error_file $report} message]} {
        puts "finish: $net grid not joined, $message"
        incr supply_faults
    }
}
write_result final.supply $supply_faults

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final_nominal.spef

# The rules are nominal, so each corner's SPEF takes its capacitance unit scaled
set in [open $build_dir/final_nominal.spef]
set nominal [read $in]
close $in
dict for {corner scale} $extraction_scale {
    set out [open $build_dir/final_$corner.spef w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $out
}
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/final_$corner.spef
}
file delete $build_dir/final_nominal.spef

# The hand-off constraints are the functional ones alone
read_constraints 0
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints 0
set_propagated_clock [all_clocks]

write_sdc $build_dir/final.sdc

set report $build_dir/reports/final_timing.rpt
file delete $report
foreach corner $repair_corners {
    report_checks -path_delay max -scene $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -scene $corner -group_path_count 5 -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

report_clock_arrivals slow
report_block_clock_arrivals slow
report_clock_arrivals fast
report_block_clock_arrivals fast
report_corner_slacks $repair_corners
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

# Worst setup and hold slack of each mode that the flow times, at each corner, to the picosecond for make to judge
set slacks {}
foreach mode {func capture} {
    if {$mode eq "capture"} {
        capture_constraints
    }
    foreach corner $repair_corners {
        foreach {check path_delay} {setup max hold min} {
            lappend slacks [format "%s %s %s %.3f" $mode $corner $check [worst_slack -$path_delay -scene $corner]]
        }
    }
}
puts "finish: worst slack by mode, corner and check\n[join $slacks \n]"
write_result final.slack [join $slacks \n]

# Arguments of the stream-out, one a line, for the GDS merge
proc macro_gds {name} {
    foreach folder [list $::platform_dir $::sram_dir] {
        if {[file exists $folder/gds/$name.gds]} {
            return $folder/gds/$name.gds
        }
    }
    error "no layout $name.gds in the kit"
}

set lefs [list $tech_lef $cell_lef]
set layouts [list $cell_gds]
foreach macro $macros {
    lappend lefs [macro_view $macro .lef]
    lappend layouts [macro_gds $macro]
}
foreach block $blocks {
    lappend lefs $::env(FLOW_BLOCKS)/$block/$block.lef
    lappend layouts $::env(FLOW_BLOCKS)/$block/final.gds
}
set out [open $build_dir/final.stream w]
puts $out [join [list --def $build_dir/final.def --design $design --tech $klayout_tech --map $klayout_map \
    --allow-empty $gds_allow_empty --lef {*}$lefs --gds {*}$layouts \
    {*}[expr {[llength $blocks] ? [list --blocks {*}$blocks] : {}}]] \n]
close $out
