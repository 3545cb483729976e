# Top level, layout flow only: read after the functional constraints

# Outside shift a scan input is bounded at 8 ns to its first flop (scan_ports_unused.sdc). Into a slice the top sees
# only the slice's pin, behind which the slice's own input buffer and the flop's scan setup take about 1.2 ns, and
# the flow left buf_1 chains there that the flat check read at 8.1 to 8.4 ns (run r019). The flow bounds the top's
# part at 6.5 ns.
set_max_delay 6.5 -ignore_clock_latency -from [get_ports scan_in] -to [get_pins u_slice*/scan_in*]
