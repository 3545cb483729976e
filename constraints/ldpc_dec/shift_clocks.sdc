# Staggered shift clocks

# The stagger sequencer runs on both edges of tck. Group k rises on tck edge k + 1 and falls on edge k + 3, so each
# group clock has three tck periods, is high for 50 ns, and the five rising edges lie 25 ns apart. Groups 1 and 3
# therefore rise on the falling edge of tck.
foreach group {0 1 2 3 4} {
    # Group clock on the output of its stagger buffer, derived from tck edges group + 1, group + 3 and group + 7
    create_generated_clock -name shift_clk_g$group -source [get_ports tck] \
        -edges [list [expr {$group + 1}] [expr {$group + 3}] [expr {$group + 7}]] \
        [get_pins u_clock/u_stagger/u_shift_buf$group/u_cell/X]
}

set_clock_uncertainty -setup 4.5 [get_clocks shift_clk_g*]
set_clock_uncertainty -hold 0.05 [get_clocks shift_clk_g*]
