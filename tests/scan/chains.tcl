# Scan chains of one level traced through its layout (DEF), written as a table for the scan benches and the chain
# document
source [file join [file dirname [info script]] .. .. flow common.tcl]
source $flow_dir/scan.tcl

read_physical_views
read_def $::env(SCAN_DEF)

set block [block_of]
set lockup_cell $scan_lockup_cell
set scan_masters [dict values $scan_swap]
set out [open $::env(SCAN_TABLE) w]
puts $out "# scan chains of $level from $::env(SCAN_DEF)"

proc pass_pin {inst} {
    foreach {pattern pin} $::pass_through {
        if {[regexp $pattern [[$inst getMaster] getName]]} {
            return $pin
        }
    }
    return ""
}

proc inverting {inst} {
    return [regexp {^sg13g2_inv} [[$inst getMaster] getName]]
}

# Scan loads of a net, followed through buffers and inverters: {kind object inverted} for each scan data input,
# lockup latch, block pin or output port
proc scan_loads {net {inverted 0}} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[} [$bterm getName]]} {
            lappend loads [list port $bterm $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && $master in $::scan_masters} {
            lappend loads [list flop $inst $inverted]
        } elseif {$pin eq "D" && $master eq $::lockup_cell} {
            lappend loads [list lockup $inst $inverted]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[} $pin]} {
            lappend loads [list block $iterm $inverted]
        } elseif {[pass_pin $inst] eq $pin && ![regexp {lgcp} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet] [expr {$inverted ^ [inverting $inst]}]]
                }
            }
        }
    }
    return $loads
}

# The one scan load of a chain step, or an error naming the step
proc next_load {net from} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
        error "scan: [llength $loads] scan loads after $from"
    }
    return [lindex $loads 0]
}

# Driver of a net followed back through buffers and inverters: a port name or instance/pin
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set pin [pass_pin $inst]
            if {$pin ne "" && ![regexp {u_shift_buf[0-9]} [plain_name $inst]]} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    return [driver_of [$input getNet]]
                }
            }
            return "[plain_name $inst]/[[$iterm getMTerm] getName]"
        }
    }
    return ""
}

# Stagger group of a clock mux output: the shift buffer that reaches the mux's shift input
proc stagger_group {source} {
    if {![regexp {^(.*)/X$} $source -> mux_name]} {
        return ""
    }
    set mux [[block_of] findInst [string map {/ \\/ [ \\[ ] \\]} $mux_name]]
    if {$mux eq "NULL" || [set shift_pin [$mux findITerm A1]] eq "NULL"} {
        return ""
    }
    if {[regexp {u_shift_buf([0-9])[./]u_cell/X$} [driver_of [$shift_pin getNet]] -> group]} {
        return g$group
    }
    return ""
}

# Stitch groups and the stagger group each of them shifts on
foreach group $scan_groups {
    lassign $group name pattern
    set stagger ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters && [scan_group $inst] eq $name} {
            set stagger [stagger_group [net_source [[$inst findITerm CLK] getNet]]]
            break
        }
    }
    puts $out "group $name $stagger"
}

# Chain ports of the blocks, and the stagger group of each block's clock
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [plain_name $inst]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[regexp {^scan_in\[} $pin]} {
            puts $out "block_in $name $pin [driver_of $net]"
        } elseif {[regexp {^scan_out\[} $pin]} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1 || [lindex $loads 0 0] ne "port"} {
                error "scan: $name/$pin reaches no single output port"
            }
            lassign [lindex $loads 0] kind bterm inverted
            puts $out "block_out $name $pin [$bterm getName] $inverted"
        } elseif {$pin eq "clk"} {
            puts $out "block_clock $name [stagger_group [driver_of $net]]"
        }
    }
}

# Chains, from each scan input that reaches a scan flop
set chains 0
set in_terms {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        lappend in_terms [list $bit $bterm]
    }
}
foreach entry [lsort -integer -index 0 $in_terms] {
    set in_term [lindex $entry 1]
    set loads [scan_loads [$in_term getNet]]
    if {[llength $loads] == 1 && [lindex $loads 0 0] eq "block"} {
        continue
    }
    set step [next_load [$in_term getNet] [$in_term getName]]
    set members {}
    set inverted 0
    while {[lindex $step 0] ne "port"} {
        lassign $step kind object step_inverted
        set inverted [expr {$inverted ^ $step_inverted}]
        set name [plain_name $object]
        if {$kind eq "flop"} {
            lappend members [list flop $name [scan_group $object] $inverted]
            set next [[$object findITerm Q] getNet]
        } elseif {$kind eq "lockup"} {
            set gate [driver_of [[$object findITerm GATE_N] getNet]]
            lappend members [list lockup $name $gate $inverted]
            set next [[$object findITerm Q] getNet]
        } else {
            error "scan: chain from [$in_term getName] runs into [$object getName]"
        }
        if {$next eq "NULL"} {
            error "scan: $name drives no net"
        }
        if {[llength $members] > 100000} {
            error "scan: chain from [$in_term getName] loops"
        }
        set step [next_load $next $name]
    }
    lassign $step kind out_term step_inverted
    set inverted [expr {$inverted ^ $step_inverted}]
    set flops [llength [lsearch -all -index 0 $members flop]]
    puts $out "chain [$in_term getName] [$out_term getName] $flops $inverted"
    foreach member $members {
        puts $out "member [$in_term getName] [join $member { }]"
    }
    incr chains
}
close $out
puts "scan: $chains chains of $level written to $::env(SCAN_TABLE)"
if {$chains == 0} {
    error "scan: no chain found"
}
