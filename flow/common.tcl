# Set-up that every stage of the layout flow shares

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir $::env(FLOW_BUILD)
    file mkdir $build_dir/reports
}

source $flow_dir/settings/kit.tcl
source $flow_dir/settings/$level.tcl

if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

proc macro_view {name suffix} {
    foreach folder [list $::platform_dir $::sram_dir] {
        foreach sub {lef lib} {
            set path $folder/$sub/$name$suffix
            if {[file exists $path]} {
                return $path
            }
        }
    }
    error "no view $name$suffix in the kit"
}

proc read_physical_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach macro $::macros {
        read_lef [macro_view $macro .lef]
    }
    foreach block $::blocks {
        read_lef $::env(FLOW_BLOCKS)/$block/$block.lef
    }
}

proc read_views {} {
    read_physical_views
    foreach lib $::cell_libs {
        read_liberty $lib
    }
    foreach macro $::macros {
        read_liberty [macro_view $macro $::macro_lib_suffix]
    }
    foreach block $::blocks {
        read_liberty $::env(FLOW_BLOCKS)/$block/${block}_$::corner.lib
    }
}

# The functional constraints, or a stand-in with the clocks alone while constraints/ has none for this level, and
# then the level's own additions for the layout flow
proc read_constraints {{flow_additions 1}} {
    set sdc constraints/$::level/func.sdc
    if {![file exists $sdc]} {
        set sdc $::build_dir/stand_in.sdc
        set out [open $sdc w]
        puts $out "# Stand-in constraints written by the layout flow: clocks only"
        foreach {port period} $::stand_in_clocks {
            puts $out "create_clock -name $port -period $period \[get_ports $port\]"
            puts $out "set_clock_uncertainty -setup [expr {0.03 * $period}] \[get_clocks $port\]"
        }
        if {[llength $::stand_in_clocks] > 2} {
            puts $out "set_clock_groups -asynchronous [join [lmap {port period} $::stand_in_clocks {list -group $port}]]"
        }
        puts $out "set_timing_derate -early 0.95"
        puts $out "set_timing_derate -late 1.05"
        close $out
        puts "constraints: stand-in $sdc"
    }
    read_sdc $sdc
    if {$flow_additions} {
        foreach extra $::flow_constraints {
            read_sdc $extra
        }
    }
}

proc load_stage {name} {
    read_views
    read_db $::build_dir/$name.odb
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# A stage's results for make to judge, each in a plain file of its own beside the checkpoint
proc write_result {name text} {
    set out [open $::build_dir/$name w]
    puts $out $text
    close $out
}

proc block_of {} {
    return [ord::get_db_block]
}

# A name as the netlist wrote it, without the escapes that the database adds before brackets
proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# Instances of a master that match a name pattern, in dictionary order of their names
proc find_instances {master_pattern name_pattern} {
    set found {}
    foreach inst [[block_of] getInsts] {
        set name [plain_name $inst]
        if {[string match $master_pattern [[$inst getMaster] getName]] && [regexp -- $name_pattern $name]} {
            lappend found [list $name $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# A box of a master's pin in chip coordinates, as {x1 y1 x2 y2}, for an instance in any orientation
proc chip_box {inst box} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set corners {}
    foreach x [list [$box xMin] [$box xMax]] y [list [$box yMin] [$box yMax]] {
        switch [$inst getOrient] {
            R0 {lappend corners $x $y}
            MX {lappend corners $x [expr {$height - $y}]}
            MY {lappend corners [expr {$width - $x}] $y}
            R180 {lappend corners [expr {$width - $x}] [expr {$height - $y}]}
            R90 {lappend corners [expr {$height - $y}] $x}
            R270 {lappend corners $y [expr {$width - $x}]}
            MXR90 {lappend corners $y $x}
            MYR90 {lappend corners [expr {$height - $y}] [expr {$width - $x}]}
        }
    }
    lassign $corners x1 y1 x2 y2
    set origin [$inst getBBox]
    return [list [expr {[$origin xMin] + min($x1, $x2)}] [expr {[$origin yMin] + min($y1, $y2)}] \
        [expr {[$origin xMin] + max($x1, $x2)}] [expr {[$origin yMin] + max($y1, $y2)}]]
}

proc microns {value} {
    return [expr {double($value) / [[block_of] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[block_of] getDbUnitsPerMicron])}]
}
