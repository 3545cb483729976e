# Netlist and estimated parasitics of one level's layout database, standing in for its routed views
source flow/common.tcl

set database $::env(CHECK_DATABASE)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)

read_views
read_db $database

source $rc_setup
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement -spef_file $spef.new
write_verilog $netlist.new

file rename -force $spef.new $spef
file rename -force $netlist.new $netlist
