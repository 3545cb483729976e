# Scan groups: each flop belongs to the group of the clock mux or port that drives its clock pin

# Cells that pass a clock or a scan enable on: buffers, inverters and clock gates, with the pin that takes it
set pass_through {
    {^sg13g2_(buf|inv|dlygate)} A
    {^sg13g2_s?lgcp} CLK
}

# Driver of a net, followed back through buffers, inverters and clock gates: a port, or instance/pin
proc net_source {net} {
    global net_sources pass_through
    if {[info exists net_sources($net)]} {
        return $net_sources($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set source "[plain_name $inst]/[[$iterm getMTerm] getName]"
        foreach {pattern pin} $pass_through {
            if {[regexp $pattern [[$inst getMaster] getName]]} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set source [net_source [$input getNet]]
                }
                break
            }
        }
    }
    set net_sources($net) $source
    return $source
}

# Group name of a flop, or "" for one whose clock comes from no group's source
proc scan_group {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return ""
    }
    set source [net_source [$clock getNet]]
    foreach group $::scan_groups {
        lassign $group name pattern
        if {[regexp $pattern $source]} {
            return $name
        }
    }
    return ""
}
