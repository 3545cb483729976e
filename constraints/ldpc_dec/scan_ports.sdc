# Scan ports in shift

# A chain's ports are timed against the shift clock of the group that the chain starts or ends in: the eight top
# chains (bits 19 to 12) lie in group 0, and the three chains of slice s (bits 3s + 2 to 3s) in group s + 1.
source /opt/signoff/sdc.tcl
set chains {0 {12 19} 1 {0 2} 2 {3 5} 3 {6 8} 4 {9 11}}

dict for {group bits} $chains {
    lassign $bits low high
    set inputs {}
    set outputs {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend inputs "scan_in\[$bit\]"
        lappend outputs "scan_out\[$bit\]"
    }

    set outside [at_mean_arrival shift_clk_g$group]
    set_input_delay {*}$outside -max 25.0 [get_ports $inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
    set_output_delay {*}$outside -max 25.0 [get_ports $outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
}
