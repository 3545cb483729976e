# Proof of the shift mode's false hold paths between the register loop's host and core halves
source checks/common.tcl

set sdc [setting SDC]
set pairs {
    u_regs/u_host u_regs/u_core
    u_regs/u_core u_regs/u_host
}

run_check [setting REPORT] "False hold paths of shift mode inside the register loop" {
    note "top netlist    [setting TOP_NETLIST]"
    note "slice netlist  [setting SLICE_NETLIST]"
    note "constraints    $sdc"
    note ""

    read_libraries slow
    read_flat_design
    set messages [read_constraints $sdc 1]
    result sdc_messages [llength $messages]
    foreach line $messages {
        note "    $line"
    }
    sta::find_logic_constants

    # The exceptions are lifted again, so that the hold paths that they cover are timed and can be listed. Each
    # must end at the functional data pin of a scan flop whose scan enable the mode's case analysis holds at 1,
    # since such a flop loads its scan input and never D.
    foreach {from to} $pairs {
        unset_path_exceptions -hold -from [get_cells $from/*] -to [get_cells $to/*]
    }
    set checked 0
    set unproved 0
    foreach {from to} $pairs {
        set paths [find_timing_paths -path_delay min -from [get_cells $from/*] -to [get_cells $to/*] \
            -group_path_count 100000 -endpoint_path_count 1]
        note "$from -> $to: [llength $paths] endpoints"
        foreach path $paths {
            set end [$path pin]
            set name [get_full_name $end]
            set cell [get_cells -of_objects $end]
            set enable [get_pins -quiet [get_full_name $cell]/SCE]
            set reason ""
            if {[get_property $end lib_pin_name] ne "D"} {
                set reason "ends at [get_property $end lib_pin_name], not at a flop's D pin"
            } elseif {$enable eq ""} {
                set reason "[get_property $cell ref_name] has no scan enable"
            } elseif {[sta::pin_sim_logic_value $enable] ne "1"} {
                set reason "scan enable is [sta::pin_sim_logic_value $enable], not held at 1"
            }
            incr checked
            if {$reason ne ""} {
                incr unproved
                note "    unproved $name: $reason"
            }
        }
    }
    result endpoints $checked
    result unproved $unproved
    note ""
    note "endpoints under the exceptions: $checked, not proved false: $unproved"

    if {!$checked} {
        error "no hold path between the register loop's halves was found"
    }
    finish [expr {!$unproved && ![llength $messages]}]
}
