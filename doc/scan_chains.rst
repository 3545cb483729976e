Scan chains and shift stagger
=============================

The decoder has 20 scan chains with 13,132 scan flops in all: three chains in each of the four slices and eight in
the top level. Each chain shifts on the clock of one of five groups. The top's flops form group 0, and slice s forms
group s + 1. In shift, a stagger sequencer makes the five group clocks from tck, with their rising edges 25 ns apart,
so that no more than one group switches at a time. Shift mode is test_mode = 1 and scan_en = 1, and capture mode is
test_mode = 1 and scan_en = 0.

The chain tables below are traced from the scan inputs through the final layout of each level, and the chain file
that the scan benches read is written from the same trace (see Chain file). The shift bench checks every flop of the
chain file at its place in the netlist, and make scan-shift fails when the tables here differ from the chain file.

.. begin generated chain tables

.. Written by tests/scan/scan_table.py (make scan-doc) from the chain file. make scan-shift fails where they differ.

Chains
------

Lengths count scan flops, which is the number of shift cycles from scan input to scan output. The first flop takes the scan input, and the last flop drives the scan output, through the end latch where the chain has one. The three chains of every slice are the same, under the slice's instance name.

.. list-table::
   :header-rows: 1

   * - scan input
     - scan output
     - group, shift clock
     - level (clock tree)
     - length
     - first flop
     - last flop
     - lockup latches
   * - scan_in[0]
     - scan_out[0]
     - g1, shift_clk_g1
     - u_slice0 (slice)
     - 610
     - ``u_slice0/g_lane[9].u_lane/old_record[4]$_DFFE_PP_``
     - ``u_slice0/u_sign/g_bank[0].u_sram/read_data[2]$_DFF_P_``
     - none
   * - scan_in[1]
     - scan_out[1]
     - g1, shift_clk_g1
     - u_slice0 (slice)
     - 610
     - ``u_slice0/g_lane[4].u_lane/run_min1[1]$_DFFE_PP_``
     - ``u_slice0/g_lane[11].u_lane/old_magnitude[1]$_DFFE_PP_``
     - none
   * - scan_in[2]
     - scan_out[2]
     - g1, shift_clk_g1
     - u_slice0 (slice)
     - 610
     - ``u_slice0/g_lane[4].u_lane/run_min2[1]$_DFFE_PP_``
     - ``u_slice0/u_sign/g_bank[1].u_sram/read_data[14]$_DFF_P_``
     - none
   * - scan_in[3]
     - scan_out[3]
     - g2, shift_clk_g2
     - u_slice1 (slice)
     - 610
     - ``u_slice1/g_lane[9].u_lane/old_record[4]$_DFFE_PP_``
     - ``u_slice1/u_sign/g_bank[0].u_sram/read_data[2]$_DFF_P_``
     - none
   * - scan_in[4]
     - scan_out[4]
     - g2, shift_clk_g2
     - u_slice1 (slice)
     - 610
     - ``u_slice1/g_lane[4].u_lane/run_min1[1]$_DFFE_PP_``
     - ``u_slice1/g_lane[11].u_lane/old_magnitude[1]$_DFFE_PP_``
     - none
   * - scan_in[5]
     - scan_out[5]
     - g2, shift_clk_g2
     - u_slice1 (slice)
     - 610
     - ``u_slice1/g_lane[4].u_lane/run_min2[1]$_DFFE_PP_``
     - ``u_slice1/u_sign/g_bank[1].u_sram/read_data[14]$_DFF_P_``
     - none
   * - scan_in[6]
     - scan_out[6]
     - g3, shift_clk_g3
     - u_slice2 (slice)
     - 610
     - ``u_slice2/g_lane[9].u_lane/old_record[4]$_DFFE_PP_``
     - ``u_slice2/u_sign/g_bank[0].u_sram/read_data[2]$_DFF_P_``
     - none
   * - scan_in[7]
     - scan_out[7]
     - g3, shift_clk_g3
     - u_slice2 (slice)
     - 610
     - ``u_slice2/g_lane[4].u_lane/run_min1[1]$_DFFE_PP_``
     - ``u_slice2/g_lane[11].u_lane/old_magnitude[1]$_DFFE_PP_``
     - none
   * - scan_in[8]
     - scan_out[8]
     - g3, shift_clk_g3
     - u_slice2 (slice)
     - 610
     - ``u_slice2/g_lane[4].u_lane/run_min2[1]$_DFFE_PP_``
     - ``u_slice2/u_sign/g_bank[1].u_sram/read_data[14]$_DFF_P_``
     - none
   * - scan_in[9]
     - scan_out[9]
     - g4, shift_clk_g4
     - u_slice3 (slice)
     - 610
     - ``u_slice3/g_lane[9].u_lane/old_record[4]$_DFFE_PP_``
     - ``u_slice3/u_sign/g_bank[0].u_sram/read_data[2]$_DFF_P_``
     - none
   * - scan_in[10]
     - scan_out[10]
     - g4, shift_clk_g4
     - u_slice3 (slice)
     - 610
     - ``u_slice3/g_lane[4].u_lane/run_min1[1]$_DFFE_PP_``
     - ``u_slice3/g_lane[11].u_lane/old_magnitude[1]$_DFFE_PP_``
     - none
   * - scan_in[11]
     - scan_out[11]
     - g4, shift_clk_g4
     - u_slice3 (slice)
     - 610
     - ``u_slice3/g_lane[4].u_lane/run_min2[1]$_DFFE_PP_``
     - ``u_slice3/u_sign/g_bank[1].u_sram/read_data[14]$_DFF_P_``
     - none
   * - scan_in[12]
     - scan_out[12]
     - g0, shift_clk_g0
     - top (core)
     - 736
     - ``u_clock/u_reset_core/stage1$_DFF_PN0_``
     - ``u_release/u_output/beat_tag[2]$_DFFE_PN0P_``
     - none
   * - scan_in[13]
     - scan_out[13]
     - g0, shift_clk_g0
     - top (core)
     - 736
     - ``u_release/u_output/beat_tag[5]$_DFFE_PN0P_``
     - ``u_release/u_bursts/burst_info[1][11]$_DFFE_PP_``
     - none
   * - scan_in[14]
     - scan_out[14]
     - g0, shift_clk_g0
     - top (core)
     - 736
     - ``u_ingest/in_data[5]$_DFFE_PP_``
     - ``u_banks/g_port[7].data[44]$_DFFE_PP_``
     - none
   * - scan_in[15]
     - scan_out[15]
     - g0, shift_clk_g0
     - top (core)
     - 736
     - ``u_ingest/u_ring/slot[1][1][1]$_DFFE_PP_``
     - ``u_banks/g_port[7].data[48]$_DFFE_PP_``
     - none
   * - scan_in[16]
     - scan_out[16]
     - g0, shift_clk_g0
     - top (core)
     - 736
     - ``u_release/u_output/window_bits[117]$_DFFE_PP_``
     - ``u_ingest/u_ring/slot[1][1][3]$_DFFE_PP_``
     - none
   * - scan_in[17]
     - scan_out[17]
     - g0, shift_clk_g0
     - top (core)
     - 736
     - ``u_release/u_output/window_bits[116]$_DFFE_PP_``
     - ``u_sched/u_queue/entries[12][5]$_DFFE_PP_``
     - none
   * - scan_in[18]
     - scan_out[18]
     - g0, shift_clk_g0
     - top (core)
     - 736
     - ``u_sched/table_column[3]$_DFFE_PP_``
     - ``u_sched/u_queue/entries[12][6]$_DFFE_PP_``
     - none
   * - scan_in[19]
     - scan_out[19]
     - g0, shift_clk_g0
     - top (core, host)
     - 736
     - ``u_regs/u_host/u_acknowledge_sync1/stage1$_DFF_PN0_``
     - ``u_sched/rd_short$_DFFE_PP_``
     - ``scan_lockup_0``

Lockup latch instances
----------------------

.. list-table::
   :header-rows: 1

   * - instance
     - chain
     - after flop
     - between
     - gate (GATE_N)
   * - ``scan_lockup_0``
     - scan_in[19]
     - 153
     - host tree to core tree
     - host tree of g0

.. end generated chain tables

Lockup latches
--------------

Every lockup latch is an sg13g2_dllrq_1 with RESET_B tied high. Its GATE_N is on the clock net of the flop before
it, so it is transparent while that clock is low and holds while it is high. A bit that the flop takes at a rising
edge therefore passes the latch at the following falling edge, 50 ns later.

There are two rules for lockup latches, both applied by the scan stitch:

* A chain that passes from one clock tree to another within its group does so through a lockup latch. In the top,
  group 0 drives two trees, the core tree (u_clock/u_mux_core) and the host tree (u_clock/u_mux_hclk), whose shift
  clocks arrive about 2 ns apart. Chains never pass between groups.
* A chain whose last flop is not on the tree that its scan output is timed against ends on a lockup latch beside
  that flop (scan_lockup_end_N, N counted from 0 for each level's first chain). The top's scan outputs are timed
  against the mean clock arrival of group 0, which is that of the core tree, so a chain that ends on a host flop
  gets an end latch. Chains that end on a core flop, and the slices' chains, have none.

A third rule keeps the reset synchronizers sound with scan_en held low, as in functional mode. A synchronizer's
first stage may then feed nothing but its second stage. A following flop's scan input is closed by scan_en, but a
lockup latch, an end latch or a scan output buffer is not. The stitch orders flops by location, and on layout r024
it placed the host reset synchronizer's second stage directly ahead of its first stage at the end of the host tree's
part of scan_in[19], so that the first stage fed scan_lockup_0. The layout ECO finds every such pair and lets the two
stages trade places on their chain, which adds no cell, and stops with an error where the second stage is not the
flop just ahead of the first. It follows the first stage's output through the buffers that timing repair puts on it
(run r029: one buffer fed both the core reset's second stage and the next flop's scan input, which needs no swap). A
chain that would end on a first stage is already ended on another flop by the stitch.

Without the end latch, scan_out[19] changed on the host tree's edge, about 2 ns ahead of the core tree's, and its
output hold failed by 1.31 ns at the slow corner (run r013). With it, that output changes at the falling edge of g0, 50 ns after one
rising edge and 100 ns before the next.

Shift clocks
------------

The sequencer runs on both edges of tck (50 ns). Each group clock has a period of three tck periods (150 ns) and is
high for 50 ns. Groups 0, 2 and 4 change on rising edges of tck and groups 1 and 3 on falling edges. Numbering the
edges of tck from 1 at the rising edge on which g0 rises, group k rises on edge k + 1, falls on edge k + 3 and rises
again on edge k + 7. Each clock is defined on the output X of its stagger buffer.

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - flops
     - clock point
     - tck edges (rise, fall)
     - rises (ns)
     - falls (ns)
   * - g0
     - shift_clk_g0
     - top (core and host trees)
     - u_clock/u_stagger/u_shift_buf0/u_cell
     - 1 (rising), 3 (rising)
     - 0
     - 50
   * - g1
     - shift_clk_g1
     - u_slice0
     - u_clock/u_stagger/u_shift_buf1/u_cell
     - 2 (falling), 4 (falling)
     - 25
     - 75
   * - g2
     - shift_clk_g2
     - u_slice1
     - u_clock/u_stagger/u_shift_buf2/u_cell
     - 3 (rising), 5 (rising)
     - 50
     - 100
   * - g3
     - shift_clk_g3
     - u_slice2
     - u_clock/u_stagger/u_shift_buf3/u_cell
     - 4 (falling), 6 (falling)
     - 75
     - 125
   * - g4
     - shift_clk_g4
     - u_slice3
     - u_clock/u_stagger/u_shift_buf4/u_cell
     - 5 (rising), 7 (rising)
     - 100
     - 150

Times are from the rise of g0 and repeat every 150 ns.

Tester timing
-------------

A tester drives each scan input within 25 ns after the rise of its chain's group clock, and strobes each scan output
in the 25 ns before the next rise of that clock, as the shift constraints assume. The strobe window is the same for
every chain. Note that the outputs do not all change at the same point of the cycle: a chain without an end latch
changes its output just after the rise of its group clock, and scan_out[19] changes just after the fall of g0 and
holds until the next fall. A tester that strobed scan_out[19] in the first 50 ns after a rise of g0 would read the bit
of the cycle before.

For example, chain 12 has 727 flops. Bit n of a pattern is driven on scan_in[12] within 25 ns after rise n - 1 of
g0, is taken at rise n, and is strobed on scan_out[12] in the 25 ns before rise n + 727. The tester strobes
scan_out[3] in the window before each rise of g2, which is 25 to 50 ns after each rise of g0.

Entering and leaving test mode
------------------------------

Test mode is set by the test_mode pin and not through the TAP. The TAP has no scan or test-mode instruction, and its
registers are not on the chains. Because the sequencer shares tck with the TAP, tms must stay high during the test,
or trst_n low, so that the TAP rests in Test-Logic-Reset and cannot start the memory BIST. With test_mode high, the
reset synchronizers are bypassed and rst_core_n and hresetn act directly on the flops, so both must stay high from
the first shift to the last. The sequence that the scan bench applies, and which the chain tables assume, is:

.. list-table::
   :header-rows: 1

   * - step
     - pins
     - condition
   * - 1
     - clk_core (8 ns), hclk (16 ns) and tck (50 ns) running, test_mode = 0, scan_en = 0, tms = 1, trst_n = 0,
       rst_core_n = 0, hresetn = 0
     - power-up state
   * - 2
     - rst_core_n = 1, hresetn = 1
     - after at least 4 clk_core and 4 hclk cycles (bench: 200 ns)
   * - 3
     - test_mode = 1
     - static from here on (bench: 300 ns after step 2)
   * - 4
     - scan_en = 1
     - at least 15 ns before a rising edge of tck (bench: 500 ns after step 3)
   * - 5
     - shift
     - g0 first rises on the 7th rising edge of tck after scan_en rose

The start count holds only while clk_core and hclk run, because the capture controllers must first hand the group
clock muxes to the shift clocks. To leave test mode, scan_en is brought low after the last unload, and test_mode
falls once the capture has ended. Every flop then holds scan data, so a functional reset (rst_core_n and hresetn, for
the lengths that the interface description gives) must follow before the decoder is used. The bench does not leave
test mode, so this last step is not simulated.

Capture
-------

A capture is requested by the fall of scan_en, which must come after the last rise of g4 of the load and before the
next rise of g0, that is within 50 ns after that rise of g4. The shift clocks stop at once, at phase 0 with
every group low. Each capture controller synchronizes the fall to its own clock, waits until the sequencer reports
that it has stopped, moves its clock muxes to the functional clock and opens its capture gate for exactly two pulses,
the launch and the capture. The top's core flops and the four slices take two pulses of clk_core, and the host flops
two pulses of hclk. No shift clock edge reaches a flop in between.

When scan_en rises again, the controllers move the muxes back to the shift clocks, and the unload begins on the 7th
rising edge of tck, as in step 5 above. The bench raises scan_en 3,000 ns after its fall, and checks at four phases
of scan_en against tck, clk_core and hclk (5.0, 18.7, 34.1 and 42.3 ns after a rise of tck) that each of the six group
clock muxes gives two rising edges and that the captured data are the same.

The SRAM macros are clocked in shift and capture, and their enables come from scan flops, so the shift writes them.
The read registers of the SRAM wrappers therefore capture memory contents that a pattern generator must treat as
unknown.

Chain file
----------

The chain file is written by tests/scan/scan_table.py from the chains that tests/scan/chains.tcl traces through each
level's layout (make build/scan/final/chains.txt for the final layout). It has one line for each chain element in
shift order from the scan input: every flop, every lockup latch and, last, the scan output. Lines that start with #
are comments. The fields are:

.. list-table::
   :header-rows: 1

   * - field
     - content
   * - scan_in
     - bit of scan_in that the chain starts at
   * - scan_out
     - bit of scan_out that the chain ends at
   * - group
     - shift group, 0 to 4
   * - block
     - slice instance that holds the chain, or - for the top
   * - tree
     - clock tree of the flop (core, host or slice), of the flop before a latch, or - for the scan output
   * - position
     - flop number from the scan input, from 1; for a latch or the scan output, the number of flops before it
   * - kind
     - flop, lockup or port
   * - inversion
     - 1 where an odd number of inverters lie between the scan input and this element
   * - name
     - instance name within the block, or the scan output port

The shift bench (make scan-shift) reads the chain file for the length, group, end latch and inversion of each chain,
and before the last rise of a flush it compares every flop of the file with the bit that must have reached it. A
flop out of its place, a wrong length or a wrong end latch fails the bench, as make scan-shift-wrong-file shows on a
damaged copy of the file.
