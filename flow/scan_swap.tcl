# Scan flops in place of plain ones, before placement
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

load_stage 2_pdn

set block [block_of]
set swapped [dict create]
set left_out [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master]} {
        continue
    }
    set group [scan_group $inst]
    if {$group eq ""} {
        set source [net_source [[$inst findITerm CLK] getNet]]
        dict incr left_out $source
        continue
    }
    # The scan twin has more pins, which swapMaster refuses: a new instance takes over the name and the nets
    set scan_master [[ord::get_db] findMaster [dict get $scan_swap $master]]
    set name [$inst getName]
    set twin [odb::dbInst_create $block $scan_master "$name.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    dict incr swapped $group
}

dict for {group count} $swapped {
    puts "scan: $count flops of group $group swapped"
}
dict for {source count} $left_out {
    puts "scan: $count flops on $source stay off the chains"
}
if {[dict size $swapped] == 0} {
    error "scan: no flop swapped"
}
global_connect

save_stage 3_scan_swap
