# A block's views for the level above: abstract LEF, and a timing model at the corner of this session
source [file join [file dirname [info script]] common.tcl]

load_stage 6_place_detail

# The model would count a driving cell into every input arc, and the top adds its own, so the constraints are read
# with set_driving_cell turned off
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell ""
rename set_driving_cell_of_sdc set_driving_cell

source $rc_setup
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
