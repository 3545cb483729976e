# A block's views for the level above, from its routed layout: abstract LEF, and a timing model at the corner of
# this session alone
source [file join [file dirname [info script]] common.tcl]

read_views
read_db $build_dir/final.odb
read_spef $build_dir/final_$corner.spef

# The model would count a driving cell into every input arc, and the top adds its own, so the constraints are read
# with set_driving_cell turned off. They are read twice so that the port budgets count from the tree's arrival.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
rename set_driving_cell ""
rename set_driving_cell_of_sdc set_driving_cell

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
