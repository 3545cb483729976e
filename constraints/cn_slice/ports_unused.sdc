# Functional ports in shift

# In shift the top's registers behind these ports shift too and the tester holds the reset off, so nothing that
# the ports carry is used. They are bounded like asynchronous pins to keep their wires in reach.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {post_in_* ctl_* bist_start}]
# Nothing is sampled from the functional inputs in shift, so they have no hold check
set_false_path -hold -from [get_ports {post_in_* ctl_* bist_start}]
# The functional outputs show shifting registers that nothing samples, so they get the same bound
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {post_out_* stat_* bist_done bist_fail}]
# Nothing samples the functional outputs in shift, so they have no hold check
set_false_path -hold -to [get_ports {post_out_* stat_* bist_done bist_fail}]
