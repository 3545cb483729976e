# Netlist of a level written from its layout (DEF), without supply pins, fill, tap and decap cells
source [file join [file dirname [info script]] .. .. flow common.tcl]

read_physical_views
read_def $::env(SCAN_DEF)

# Cells with no logic pins take no part in simulation
set block [block_of]
set removed 0
foreach inst [$block getInsts] {
    set logic 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set logic 1
            break
        }
    }
    if {!$logic} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "netlist: $removed cells without logic pins left out"

write_verilog $::env(SCAN_NETLIST)
