# Port budgets outside shift

# Each budget splits the 8 ns cycle between the top and the slice along the pipeline edges of the decoder:
#
# post_in    The top's read port register at the bank macros launches at edge 1, and bank select, rotation and the
#            wire to the slice end at the slice input register at edge 2. Rotation and the longest wire take 70%
#            (5.6 ns), and the slice keeps 30% for its own wire to the input register and setup.
# ctl        The scheduler's register launches at edge -1 and the slice control register samples at edge 0. The
#            scheduler sits on the spine between the slices and no logic lies on the way, so its wire takes 60%
#            (4.8 ns), and the slice keeps 40% for the buffered fields from its pins to the control register.
# post_out,  The slice output register launches at edge 4, and the wire back to the centre ends at the top's
# stat       inverse-rotation register at edge 5. The slice keeps 30% for clock to output and its path to the pin,
#            and the wire takes 70% (5.6 ns).
# bist       Start, done and fail are registered on both sides and cross the die once: half the period each way.
# rst_n      Asynchronous: the slice releases its own tree through a local synchronizer, so the pin only has a
#            bound (below).
#
# Budgets count from the mean arrival of clk at the slice's port registers, the figure that the top's flat timing
# balances against.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 5.6 [get_ports post_in_*]
set_input_delay {*}$outside -min 0.0 [get_ports post_in_*]

set_input_delay {*}$outside -max 4.8 [get_ports ctl_*]
set_input_delay {*}$outside -min 0.0 [get_ports ctl_*]

set_output_delay {*}$outside -max 5.6 [get_ports {post_out_* stat_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {post_out_* stat_*}]

set_input_delay {*}$outside -max 4.0 [get_ports bist_start]
set_input_delay {*}$outside -min 0.0 [get_ports bist_start]
set_output_delay {*}$outside -max 4.0 [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_done bist_fail}]


# Outside shift the scan ports carry nothing, but once the chains are stitched their ends sit on functional
# registers. They keep half the period each way, like the BIST pins.
set_input_delay {*}$outside -max 4.0 [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
