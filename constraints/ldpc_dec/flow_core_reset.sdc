# Top level, layout flow only: read after the functional constraints

# In the test modes the core reset runs from rst_core_n through the synchronizer's bypass and the reset tree into
# the slices, within 5 ns (crossings.sdc). Functional mode's case analysis on test_mode hides that path from the
# flow, so the same tree is bounded here from the bypass output, where both modes share it.
set_max_delay 4.5 -ignore_clock_latency -through [get_pins u_clock/u_reset_core/u_bypass/X] \
    -to [get_pins u_slice*/rst_n]
