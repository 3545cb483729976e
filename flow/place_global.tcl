# Global placement
source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_swap
read_constraints
source $rc_setup

set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]
global_placement -density $place_density

save_stage 4_place_global
