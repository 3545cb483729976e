# Clock-domain crossings and asynchronous inputs

# Into the core: AHB configuration words of the register loop, the BIST start of the TAP and the stagger
# sequencer's stop acknowledge. Each is synchronized or held while a synchronized request crosses, so one core
# period bounds the data.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {hclk tck}] -to [get_clocks clk_core]
# Hold into the core is left to the two-stage synchronizers and the held words behind them
set_false_path -hold -from [get_clocks {hclk tck}] -to [get_clocks clk_core]

# Into the AHB side: status snapshots held behind the register loop's acknowledge, and the stagger sequencer's
# stop acknowledge. The bound is the same core period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {clk_core tck}] -to [get_clocks hclk]
# Hold into the AHB side is left to its synchronizers and the held snapshots
set_false_path -hold -from [get_clocks {clk_core tck}] -to [get_clocks hclk]

# Into the TAP and the stagger sequencer: BIST results, still while the TAP captures them, and the capture
# controllers' shift grants, which cross through synchronizers. The bound is the same core period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {clk_core hclk}] -to [get_clocks tck]
# Hold into the tck domain is left to its synchronizers and the still BIST results
set_false_path -hold -from [get_clocks {clk_core hclk}] -to [get_clocks tck]

# The three resets assert asynchronously and are released through synchronizers in their own domains, and in test
# modes they reach the registers and the port handshakes straight from the pins. A core period bounds their spread.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n hresetn trst_n}]
# The core reset goes on into the slices, which take 3 ns of that period from their own pins, so the top has 5 ns up
# to them. Read flat, with the slices' netlists in place, the whole period runs on to their registers.
set slice_reset_pins [get_pins -quiet u_slice*/rst_n -filter "is_hierarchical == 0"]
if {[llength $slice_reset_pins]} {
    set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_core_n] -to $slice_reset_pins
}
# Reset release is retimed by the synchronizers, or held still by the tester in test modes, so no hold check applies
set_false_path -hold -from [get_ports {rst_core_n hresetn trst_n}]
