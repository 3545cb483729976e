Tobago-LDPC specification
=========================

Tobago-LDPC is the upstream OFDMA LDPC decoder of the DOCSIS 3.1 node chip. The chip carries two instances, one per
OFDMA channel. Each decodes the three upstream codes with a layered offset min-sum schedule at 125 MHz in IHP SG13G2:
long (16200, 14400) with Z = 360, medium (5940, 5040) with Z = 180 and short (1120, 840) with Z = 56. The parity-check
matrices are those of the DOCSIS 3.1 Physical Layer Specification, section 7.4.3.2: five block rows of circulants,
where an entry s is the Z x Z identity with its columns shifted right by s, so row i of the block has its one in
column (i + s) mod Z.

The block holds about 112,000 cells and 26 SRAMs. A top level of about 36,000 cells holds the posterior banks, the
rotators, the scheduler, ingest, release, registers, TAP and BIST. Four copies of one hardened check-node slice
(cn_slice, about 19,000 cells each) do the check-node arithmetic. What the block shows at its ports and registers is
in the interface description; this page says how it works inside.

Sizing
------

The sizing parameter is ROWS_PER_SLICE, a package constant (15; 9 and 5 are legal). The four slices together
process P = 4 x ROWS_PER_SLICE check rows at a time, which we call lanes: 60 as built. Every memory, counter and port
width is sized from P in the package. The 26-macro count and the 18,000-cycle limit hold at 15 rows only.

.. list-table:: Layers and edges of one iteration at each legal size
   :header-rows: 1

   * - ROWS_PER_SLICE
     - P
     - long: Zc, layers, edges
     - medium: Zc, layers, edges
     - short: lanes, Zc, layers, edges
   * - 15
     - 60
     - 6, 30, 1014
     - 3, 15, 393
     - 56, 1, 5, 79
   * - 9
     - 36
     - 10, 50, 1690
     - 5, 25, 655
     - 28, 2, 10, 158
   * - 5
     - 20
     - 18, 90, 3042
     - 9, 45, 1179
     - 14, 4, 20, 316

At 9 rows the block holds 35 macros and at 5 rows 45, since the slices need more sign and record macros and the
decoded-bit buffer and (at 5 rows) the banks need more depth. A wrapper deeper than one macro stacks whole macros,
each with its own output register and BIST compare. BIST_FAIL keeps its 30 bits, so at those sizes a bit can stand
for several macros: a slice's even or odd sign macros, a bank wrapper of two macros, or all of the decoded-bit
buffer's. The ingest also writes fewer LLRs a bank write at those sizes, so it takes beats more slowly than at 15 rows.

Decoding algorithm
------------------

Words and layers
~~~~~~~~~~~~~~~~

A block column of Z variables is stored as Zc = Z / P words of P lanes, strided: variable v of the column sits in word
v mod Zc, lane v div Zc. The long code has Zc = 360 / P (6 at P = 60) and the medium code Zc = 180 / P (3). The short
code uses the largest divisor of 56 that is at most P as its lanes (56 of the 60) with Zc = 56 / lanes (1); the
other lanes are masked, and its rotations are modulo its lanes.

A layer is one chunk c (0 to Zc - 1) of one block row b, and holds rows c + Zc x k for k = 0 to P - 1. Layers run
block-row major, so layer L = b x Zc + c, and an iteration has 5 x Zc layers: 30 (long), 15 (medium) or 5 (short). For a
circulant with shift s in block column j, every row of the chunk meets the same word w = (c + s) mod Zc of column j,
and row k reads lane (k + rho) mod P of it, with rho = floor((c + s) / Zc) mod P. One posterior read and one rotation
therefore serve a whole chunk: we call it an edge of the layer. A layer has as many edges as its block row has
circulants, 15 to 34. An iteration has 169 x Zc edges in the long code, 131 x Zc in the medium and 79 x Zc in the
short code: 1014, 393 and 79 at P = 60. The table in Sizing gives the figures at each size.

Example: the long code, block row 0, block column 1 has s = 271. For chunk c = 2, w = 273 mod 6 = 3 and
rho = 45, so row k of the layer reads lane (k + 45) mod 60 of word 3.

Arithmetic
~~~~~~~~~~

Channel LLRs and posteriors are 6-bit two's complement and saturate at +-31. A positive value stands for a 0 bit, and
the hard decision of a posterior p is 1 when p < 0. Shortened information positions K' to K - 1 start at +31.

Check-to-variable messages are kept compressed. For each row the previous iteration left a record of min1 and min2
(5-bit magnitudes), idx (the edge of min1 within the layer) and sgn (the product of the signs of Q). For each edge and
row the sign of Q is kept. The message of edge j of a row is then

* magnitude: m = min2 if j = idx, else min1; |R| = min(max(m - beta, 0), limit_j)
* sign: sgn XOR the stored sign of Q for edge j

with beta from the CONTROL register (default 1). The limit of an edge is floor(30 / d), where d is the degree of its
block column (the number of circulants in that column of the base matrix), so 30, 15, 10, 7 and 6 for degrees 1 to 5.
The edge table carries it. In the first iteration every old message is 0.

Each edge of a layer is read in the layer's edge order j = 0, 1, ...:

* Q = sat(p - R_old), where sat limits to +-31
* the running minima take |Q| with strict compares: if |Q| < min1 then min2 = min1, min1 = |Q|, idx = j; else if
  |Q| < min2 then min2 = |Q|. They start at min1 = min2 = 31, idx = 0, sgn = 0, and sgn takes the XOR of each sign of Q
* the row's syndrome parity takes the XOR of the hard decision of p as read

After the layer's last read, each edge is written in the same order: R_new is formed from the new record and the
stored sign of Q_j as above, and p_new = sat(Q_j + R_new). A hard decision has changed when the sign of p_new differs
from the sign of p as read. Masked lanes take part in nothing and write back 0.

The limit keeps a saturated posterior meaningful. Without it, an all-zero codeword with every LLR at +31 but one
drives correct bits negative in the second iteration: in iteration 1 every posterior saturates at 31 while R reaches
30, so in iteration 2 the first block row leaves Q = 1, and the second gives Q = 1 - 30 = -29. With the messages of a
column limited to 30 in all, a saturated +31 can lose at most 30 in an iteration, so its sign never flips on
saturation alone.

A flat limit of 6 for every edge gives the same guarantee, but costs decoding performance. In the model, 15% of short
codewords at 3.5 dB and 26% of medium ones at 4.0 dB decoded their information bits correctly and still ended with
fail = 1, against 0.2% and 0% without saturation, because a strong wrong LLR on a parity bit of degree 1 or 2 can
never be overturned by messages of 6. The medium code also showed an error floor. The limit per column removes both
(tests/model/ compares it with an unsaturated decoder).

Stopping
~~~~~~~~

An iteration meets the stop condition when every row of every layer had syndrome parity 0 as read, and no hard
decision changed in any write of that iteration. Decoding ends at the first iteration that meets it, or after
max_iterations (CONTROL, 1 to 8). out_status reports the iterations run, and fail = 1 when the limit was reached
without meeting the condition. The output is the hard decisions of information bits 0 to K' - 1 as last written.

The reference model in model/ implements exactly this, in the generated edge order, and the testbench compares the
decoder's output with it bit for bit.

Datapath
--------

Posterior banks
~~~~~~~~~~~~~~~

The posteriors are held in two banks of six 512x64 macros each: the even bank holds the even block columns and the
odd bank the odd ones. A bank's six macros side by side give a 384-bit row, of which 360 bits hold one word, lane i
in bits 6i + 5 to 6i. Each bank has two halves of 256 words: one holds the codeword in decode and the other is filled
by the ingest with the next one. Word w of block column j lies in bank j mod 2 at address
half x 256 + (j div 2) x Zc + w. The long code uses 138 words of a half in the even bank and 132 in the odd bank.

Slots
~~~~~

Each edge costs two cycles per iteration: a read slot and a write slot. Read slots fall on even cycles and write slots
on odd cycles, so a macro never sees a read and a write in one cycle. In each cycle the decoder uses at most one bank,
and the ingest may write the other one.

Pipeline and turnaround
~~~~~~~~~~~~~~~~~~~~~~~

The turnaround, from a layer's last posterior read to the next layer's first read, is 8 cycles, within the 9-cycle
limit. The edges below count from the SRAM sampling the last read address (edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - where
   * - -2
     - scheduler issues the read (bank, address, rotation)
     - scheduler
   * - -1
     - address port register at the macro pins; slice control leaves the scheduler
     - banks
   * - 0
     - SRAM read (6.43 ns access at the slow corner); slice control register samples the layer control
     - banks, slice
   * - 1
     - read port register at the macro pins; sign memory read of the old message signs
     - banks, slice
   * - 2
     - bank select, rotate and wire to the slice: slice input register
     - slice
   * - 3
     - Q, saturation and running minima; after the last read the record is final
     - slice
   * - 4
     - R_new and p_new: slice output register
     - slice
   * - 5
     - wire back to the centre: inverse-rotation register
     - banks
   * - 6
     - inverse rotation: write port register at the macro pins
     - banks
   * - 7
     - SRAM write of the layer's first word; decoded-bit buffer write
     - banks, release
   * - 8
     - next layer's first read
     - banks

The read-to-write latency is odd (7), so writes stay in write slots. Write k of layer L lands before read m of layer
L + 1 exactly when k <= m. Chunks of one block row never touch the same word, so hazards arise only at block-row
boundaries for Z = 360 and 180, and at every layer for Z = 56. The edge order of each layer is chosen offline by a
generator (model/schedule_gen.py, output in rtl/ldpc_sched_rom.sv), so that no read overtakes its word's write. The
generator prints the stalls that it leaves (model/schedule_report.txt). The scheduler also keeps a scoreboard of the
words still to be written; a read that would overtake one stalls by whole read and write slot pairs and fires an
assertion in simulation.

At a change of code between codewords the write streams of the two codewords would meet when the new code's layers
are four or more edges shorter. The new codeword's first read then waits 2 x (d_old - d_new) + 2 cycles after the old
codeword's last read when that exceeds 8, which is 40 cycles from long to short. Here d is the number of edges in the
old codeword's last layer and in the new codeword's first layer.

One long codeword at eight iterations takes 8 x (2 x 1014 + 30 x 6) = 17,664 cycles without stalls. The limit is
18,000 cycles.

Early stop timing
~~~~~~~~~~~~~~~~~

The stop flags of an iteration's last layer are complete only after its last write (72 cycles after its last read
for the long code), so the next iteration starts at the normal turnaround, before the decision. The decision comes
before that layer's first write (79 cycles after the old layer's last read for the long code, 65 medium, 43 short)
and squashes it: nothing is written, the slices drop their Q buffers and minima, and the next codeword starts. A
bank half goes back to the ingest only after its codeword's last posterior write and hard-decision capture.

Check-node slice
----------------

The slice (cn_slice, instances u_slice0 to u_slice3) handles lanes R s to R s + R - 1 in u_slice<s>, where R is
ROWS_PER_SLICE (15). It is instantiated without parameter overrides, and its widths follow the package. Its ports,
with the widths at 15 rows:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk
     - in
     - 1
     - clk_core, or the slice's shift clock in scan shift
   * - rst_n
     - in
     - 1
     - reset, active low, asserted asynchronously; the slice releases it through its own two-stage synchronizer
   * - test_mode, scan_en
     - in
     - 1 each
     - test controls
   * - scan_in, scan_out
     - in, out
     - 3 each
     - the slice's scan chains
   * - post_in_valid
     - in
     - 1
     - a read slot; qualifies post_in_data
   * - post_in_data
     - in
     - 90
     - rotated posteriors, lane i in bits 6i + 5 to 6i (6 R bits)
   * - ctl_valid
     - in
     - 1
     - a read slot's control, two cycles ahead of its post_in_valid
   * - ctl_layer
     - in
     - 5
     - layer index in the iteration (record address), as wide as the long code's 5 x Zc layers need (6 bits at 9
       rows, 7 at 5)
   * - ctl_next_layer
     - in
     - 5
     - index of the layer after this one (record prefetch), as wide as ctl_layer
   * - ctl_edge
     - in
     - 10
     - edge index in the iteration (sign memory address), as wide as the long code's 169 x Zc edges need (11 bits at
       9 rows, 12 at 5)
   * - ctl_slot
     - in
     - 6
     - edge index in the layer (Q buffer entry, idx)
   * - ctl_first, ctl_last
     - in
     - 1 each
     - first and last edge of the layer
   * - ctl_first_iteration
     - in
     - 1
     - first iteration of a codeword: old messages are 0
   * - ctl_lane_mask
     - in
     - 15
     - 1 for a lane in use (R bits)
   * - ctl_beta
     - in
     - 2
     - offset beta
   * - ctl_limit
     - in
     - 5
     - the edge's message limit, floor(30 / column degree)
   * - ctl_squash
     - in
     - 1
     - one-cycle pulse: drop the layer in progress
   * - post_out_valid
     - out
     - 1
     - a write slot; qualifies post_out_data
   * - post_out_data
     - out
     - 90
     - new posteriors, lane i in bits 6i + 5 to 6i (6 R bits)
   * - stat_valid
     - out
     - 1
     - one-cycle pulse after a layer's last write
   * - stat_unsat
     - out
     - 1
     - some unmasked row of the layer had syndrome parity 1
   * - stat_changed
     - out
     - 1
     - some unmasked hard decision of the layer changed
   * - bist_start
     - in
     - 1
     - one-cycle pulse: run the slice's memory test
   * - bist_done
     - out
     - 1
     - level, from the end of the test to the next start or reset
   * - bist_fail
     - out
     - 4
     - sign macro 0, sign macro 1, record macro, Q buffer

Timing at the slice ports, in clk cycles:

* ctl_valid, ctl_squash and bist_start are low until the third rising clk edge after rst_n rises.
* ctl_* with ctl_valid are sampled at edge t - 2 for a read slot whose post_in_data is sampled at edge t (the slice
  input register). ctl_valid is high in exactly the cycles two before post_in_valid. Read slots come at least two
  cycles apart.
* The edges of a layer arrive in slot order 0 to d - 1, the first with ctl_first and the last with ctl_last.
  ctl_next_layer is valid with ctl_first.
* If the layer's last read slot is sampled at edge t, the slice drives write j (p_new of slot j) on post_out_data with
  post_out_valid from edge t + 2 + 2j, for j = 0 to d - 1, each for one cycle. stat_valid follows at edge
  t + 2d + 1, one cycle after the last write.
* The next layer's first read slot may be sampled at edge t + 8 or later, while the writes of the layer before still
  leave. A codeword's first read slot may follow the previous codeword's last one at the same distance.
* ctl_squash is sampled like ctl_valid but in a cycle of its own. It drops every read slot sampled since the last
  ctl_last whose writes have not started, and clears the running minima; those slots give no writes and no stat. The
  scheduler squashes only when no write of an earlier layer is still to come.
* In the first iteration (ctl_first_iteration) the sign and record memories are not read.

Layer overlap, squash and layer size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice holds two layers at a time: while the writes of one layer leave, the next layer is read. The limits below
bound that overlap, and they are the limits that the slice is verified against. Here t is the edge that samples the
posteriors of a layer's last read slot and d is that layer's number of edges, so its writes leave at t + 2 to t + 2d
and its stat_valid at t + 2d + 1.

.. list-table::
   :header-rows: 1

   * - slot of the next layer
     - sampled at
   * - first read slot
     - edge t + 8 or later
   * - last read slot
     - edge t + 2d or later

The last read slot of a layer freezes that layer's record and its syndrome flag, which the layer before still uses
for its last write and its stat_valid, hence the second limit. A layer four or more edges shorter than the one before
therefore starts later than t + 8. Inside a code this never happens, because consecutive layers differ by one edge at
most. Between codewords of different codes the top's code change spacing (section Pipeline and turnaround) delays
the new codeword's first read where needed, so that the last read of its first layer falls at t + 2d.

A layer has 15 to 34 edges, and the slice is built and verified for this range only:

.. list-table::
   :header-rows: 1

   * - code
     - edges of a layer
   * - long
     - 33 or 34
   * - medium
     - 26 or 27
   * - short
     - 15 or 16

A squash drops what was read of the layer in progress, and the codeword with it. Its edge S is set by T, the edge
that samples the posteriors of the last read slot sent before the squash, and by t and d of the layer before:

.. list-table::
   :header-rows: 1

   * - case
     - squash edge S
   * - the layer was read to its last edge
     - T - 1, T or T + 1, so before its first write at T + 2
   * - the layer was cut short, or none of its slots was sent
     - T - 1 or later
   * - every case
     - t + 2d + 1 or later, after the last write of the layer before, and an edge without ctl_valid

No read slot of the dropped layer follows the squash. The next read slot has its posteriors sampled at S + 3 or later
and at T + 8 or later, so its control comes after the squash. The squash leaves the sign and record memories partly
updated, so that slot is the first read slot of a new codeword, with ctl_first_iteration. The same holds after a reset
and after a memory test, which destroys the contents of the slice's memories and Q buffer.

Top-level units and their interfaces
------------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - clock and test control
     - ldpc_clock_test (u_clock)
     - reset synchronizers, capture pulse controllers, stagger sequencer, group clock muxes
   * - registers
     - ldpc_regs (u_regs)
     - AHB-Lite subordinate, the register loop to the core
   * - TAP
     - ldpc_tap (u_tap)
     - IEEE 1149.1 controller, IDCODE, BYPASS, BIST_CONTROL, BIST_STATUS
   * - BIST
     - ldpc_bist (u_bist)
     - March C- sequencer for the 14 top macros, starts of the slices' engines, results
   * - ingest
     - ldpc_ingest (u_ingest)
     - LLR port, burst lookup, shortening fill, word assembly, bank writes
   * - banks and rotators
     - ldpc_banks (u_banks)
     - 12 posterior macros with port registers, read rotator, inverse rotator, decoder and ingest arbitration
   * - layer scheduler
     - ldpc_sched (u_sched)
     - generated edge table, slot timing, scoreboard, code change spacing, iteration and early-stop control
   * - release
     - ldpc_release (u_release)
     - descriptor queue, open-burst table, decoded-bit buffer, natural-order output

Ingest to banks: ing_wr_valid, ing_wr_bank, ing_wr_address[8:0], ing_wr_data[359:0], ing_wr_lanes[59:0] (1 writes the
lane's six bits); ing_wr_ready from the banks is high in a cycle when the decoder does not use that bank, and a write is taken when
valid and ready are both high.

Ingest to scheduler: a filled half is handed over by cw_valid and cw_ready, with cw_half and cw_code. The scheduler
holds half_busy[1:0]; the ingest fills half h only while half_busy[h] is 0, and takes the halves in turn 0, 1, 0, ...

Ingest to release: at the same handshake, the codeword's tag, K', code and burst_last go to the release's
codeword queue (meta_valid and the fields). The open-burst table and the descriptor queue sit in the release, and the
ingest looks a tag up in them at a codeword's first beat (lookup_valid, lookup_tag; lookup_done, lookup_hit,
lookup_code, lookup_info_length, lookup_burst_last, lookup_error).

Scheduler to release: decoded-bit writes dbuf_wr_valid, dbuf_wr_address[8:0] (half x 256 + information column x Zc +
word), dbuf_wr_data[59:0] (hard decisions by lane); at the end of a codeword dec_done with dec_fail and
dec_iterations[3:0]. The release holds dbuf_half_busy[1:0]; the scheduler starts a codeword in half h only when
dbuf_half_busy[h] is 0. Release reads the decoded-bit buffer only in cycles without a write.

Configuration from the register loop: cfg_enable, cfg_max_iterations[3:0], cfg_beta[1:0], all in the clk_core domain.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - wrapper
   * - posterior banks
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 12
     - sram_1p
   * - edge signs
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 8 (2 per slice)
     - sram_2p
   * - min-sum records
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 4 (1 per slice)
     - sram_1p
   * - decoded-bit buffer
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1
     - sram_1p
   * - descriptor queue
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - sram_1p

Every SRAM output is registered at the macro's pins with nothing else in that cycle, because the access time is 5.1
to 6.4 ns of the 8 ns period; the wrapper holds that register. A_DLY is tied to 1. A_BIST_EN changes only with the
macro idle for a cycle on each side.

Memory BIST
-----------

The top's BIST controller broadcasts one March C- sequence to the 14 top macros over a registered bus (bist_enable,
bist_write, bist_read, bist_address[8:0], bist_data, bist_clear). Each wrapper registers the bus at its macro, takes
only the addresses it has, and compares every read bit with bist_data two cycles later; a mismatch sets its sticky
bist_fail. The controller walks addresses 0 to 511 up and down, so each macro sees its own March. The slices run the
same test on their own three macros and a write and read pattern on their Q buffer latches, started by bist_start.
A start raises the decoder's flush and holds it until the test is done. The slices clear their datapath only at
their own bist_start, 128 cycles after the start, and hand back the layer in flight until then, so the held flush
keeps the scheduler, ingest and release from taking any of it as live.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - clk_core
     - port
     - 8.0 ns
     - decoder, BIST
   * - hclk
     - port, asynchronous
     - 16.0 ns
     - AHB-Lite registers
   * - tck
     - port, asynchronous
     - 50.0 ns
     - TAP, shift stagger
   * - shift_clk_g0 to shift_clk_g4
     - generated from tck, shift only
     - 150 ns
     - g0 top, g1 to g4 slices 0 to 3

In shift (test_mode = 1, scan_en = 1) a phase sequencer on both edges of tck gives each group a clock of period
3 x tck, high for 50 ns, with rising edges 25 ns apart in the order g0, g1, g2, g3, g4. Counted in tck edges from a
rising edge, group k rises on edge k + 1 and falls on edge k + 3, and repeats every 6 edges. The sequencer restarts at
phase 0 whenever scan_en is low. In capture (test_mode = 1, scan_en = 0) and in functional mode every flop runs on
its functional clock.

In test mode clk_core and hclk reach the flops only through a capture gate per clock, which a small controller opens
for exactly two pulses (launch and capture) after a synchronized capture request (scan_en falling). The pulse count
never depends on the phase of scan_en. Each group's clock mux switches only while the capture gate is closed and the
sequencer is stopped at phase 0.

clk_core's tree starts with a trunk of three sg13g2_buf_16 on a rule of double width and spacing, from the corner
pin along the south strip, north beside the west slices to the spine and east to the die centre, where the capture
gate and the group muxes stand. The tree builder then builds a tree on each net that the trunk, the gate and the
muxes feed. The SRAM clock pins are fed 0.5 ns ahead of their port registers (review finding R10), which takes 0.5 ns
of the 0.8 ns skew target by design. Each slice's clock pin gets delay cells until its registers, counted with the
insertion of the slice's routed timing view, come to the top's register mean plus 0.2 ns. That allowance is the
difference in growth from the placement estimate to the routed extraction: about 0.25 ns for the top's own tree and
0.06 ns for the trunk up to the slices' pins (run r013, where the slices' registers ended 0.22 ns ahead of the top's
mean after routing).

Clock points that constraints name (each is a kit cell in a wrapper):

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - function
   * - u_clock/u_gate_core/u_cell
     - sg13g2_slgcp_1
     - clk_core capture gate (always open in functional mode)
   * - u_clock/u_gate_hclk/u_cell
     - sg13g2_slgcp_1
     - hclk capture gate
   * - u_clock/u_stagger/u_shift_buf0 .. u_shift_buf4 (cell u_cell)
     - sg13g2_buf_1
     - shift_clk_g0 to g4, on the output pin X
   * - u_clock/u_mux_core/u_cell
     - sg13g2_mux2_1
     - top clk_core flops: gated clk_core (A0) or shift_clk_g0 (A1)
   * - u_clock/u_mux_hclk/u_cell
     - sg13g2_mux2_1
     - top hclk flops: gated hclk (A0) or shift_clk_g0 (A1)
   * - u_clock/u_mux_slice0 .. u_mux_slice3 (cell u_cell)
     - sg13g2_mux2_1
     - slice clocks: gated clk_core (A0) or shift_clk_g1 to g4 (A1)

Resets are rst_core_n, hresetn and trst_n, each asserted asynchronously and released through a synchronizer in its
own domain (reset_sync), which test_mode bypasses so that scan controls the resets from the pins. The slices take
rst_n from the top's synchronized core reset. What each reset does alone, and its minimum length, is in the interface
description.

Two sets of registers are read from another clock domain and have no reset, so that a core reset never changes them
while the other side copies them: the register snapshot in ldpc_regs_core (102 flops) and the TAP's copy of the BIST
result in the core domain (core_result, 31 flops). Each is written only by a load that the reading side then waits
for, so it is written before it is first read. The register loop acknowledges each request value on its own line
(loop_acknowledge[1:0]), and the core reset clears both, so a reset never reads as an acknowledge. The core decides a
load one cycle ahead into the register take, so the assertion of the reset cannot start one. The hclk side takes an
acknowledge only when its synchronized line is high at two hclk edges in a row, which ignores a short pulse from a
reset that meets a load, and the TAP treats the synchronized done the same way before it takes core_result, which is
written in the cycle after done rises. The first load after a core reset takes only the snapshot, because its
transfer may have been taken before the reset (a BIST start in it would run twice) or never written since power-on.

The core reset reaches about a thousand register and block pins from its synchronizer. Left to the design repair as
one net, it became a chain of buffers 40 deep, 5.3 ns from the synchronizer to the far slice (run r018a). The flow
therefore splits its loads by a 540 um grid over the die ahead of the repair, one buffer to a region at the middle of
its loads, and bounds the path from the synchronizer's bypass mux to the slices' rst_n pins at 4.5 ns. In the test
modes the same tree carries rst_core_n straight from the pin, and crossings.sdc gives it 5 ns from the pin to the
slices, so the flow's bound leaves 0.5 ns for the pin's own wire to the bypass mux.

Scan
----

There are 20 chains of at most 1,500 flops: three in each slice (scan_in[3s+2:3s] for slice s) and eight in the top
(scan_in[19:12]). The TAP, the stagger sequencer and the capture controllers run on tck or free clocks and are not on
the chains. A chain crosses groups only from g_k into g_k+1, through a lockup latch (sg13g2_dllrq_1) that is
transparent while the launching clock is low. Within the top's group g0, a chain that passes between the core and
host trees does so through a lockup latch, and a chain whose last flop is on the host tree ends on one, so that
every scan output changes on the core tree's timing or half a shift period later. No chain ends on a synchronizer's
first stage.

The slices' Q-buffer latches are off the chains. In test mode each entry's clock gate is held open by its test
enable, so every high phase of the slice's clock, in shift and in capture, writes the Q buffer's write-data register
into all 34 entries at once. After the first shift pulse every entry holds that register's scan-loaded value, and
the launch pulse of a capture writes its new value there. At the capture edge the read multiplexer therefore
passes a value that the pattern sets, whichever entry it selects, and the read register captures a known value.
The entries open again at that edge, so the read register takes what they held before it. That is a hold path
from the entry's clock gate through the latch, which sign-off times in the capture mode. No write gating is needed in test mode: it would leave the entries at unknown power-up values, which the
capture would then read. What the Q buffer held before test mode is lost, as is every other register's state, and
the BIST engine tests the entries' own storage.

A chain's link from a flop's output to the next flop's scan input shares the functional net, which timing repair may
buffer with inverter pairs. A link can therefore invert the shifted bit. The floorplan check (make flow-check)
counts the inversions along each chain; in run r005 every chain has an even count, so a pattern leaves a chain as it
entered, but the value held in a flop between two inverting links is the complement of the shifted bit.

Floorplan
---------

The block is 3,240 x 2,160 um (1.5:1, 6.998 mm2). The four slices fill the corners, each 810 x 925 um:
u_slice0 north-west (R180), u_slice1 south-west (MY), u_slice2 north-east (MX) and u_slice3 south-east (R0, the
orientation the slice is drawn in). Their bus and clock pins therefore all sit on the inner edge, at the ends of
the spine. Under the south slices a 40 um strip (y 0 to 40 um) crosses the whole width, and between the north and
south slice of each side lies a bay 270 um tall (y 965 to 1,235 um) that continues the spine to the block's edge.

The slice height follows from its start utilization. At 925 um the slice's rows start 61.7% full (the plan's 62%) and
are 69.5% full after placement (run r027). The sign macros sit at y = 4.52 um, 0.84 um under the rows' origin, so that
their top plus the 4 um halo stays under the row at 228.38 um; at the rows' origin that row was lost and the rows
started 62.04% full (runs r019 to r026). The plan's slices were 1,065 um tall with 30 um channels between them; at
that size a slice started about 52% full, and the descriptor queue and decoded-bit buffer had no place but the spine,
where they closed the pin channels of a whole bank (design review L4, run r007). The south strip carries the clock
trunk from the corner pin to the central region; clk_core must arrive at the block's south-west corner, and the top
cannot route east-west over a slice. The trunk's length counts in the 5.1 ns insertion budget.

The central region (x 810 to 2,430 um) holds the twelve posterior macros in two rows of six, the even bank south
(y 26.34 um) and the odd bank north (y 1,372.06 um). Each 512x64 macro is 784.48 x 191.34 um with its pins on one long
edge, and stands upright: R90 with its pins east and MXR90 with its pins west, in face-to-face pairs across 130 um pin
channels (pairs at x 830, 1,360 and 1,890 um). The port registers sit in the channels, and their wires run straight
along them into the spine (y 815 to 1,368 um), which carries the rotators, the scheduler, the slice buses, ingest and
release. The descriptor queue lies in the west bay and the decoded-bit buffer in the east bay, flat with their pins
down, next to the ports they serve. AHB, TAP, BIST control and the stagger sequencer lie in the south strip and the
channels.

The plan stacked the banks as two columns of six, paired across horizontal channels. That layout did not route:
the far pairs' port registers, about 1,500 wires a side, could reach the spine only across the near macros, which
block Metal1 to Metal4, and TopMetal1 between its straps gives about 680 tracks there (run r004). Each row's height
puts a Metal5 VDD stripe of the top's grid over the turned macros' VDD and VDDARRAY bars, 778.8 um up the macro; the
VSS bar runs the macro's width and meets every TopMetal1 VSS strap.

The registers that take an SRAM's outputs are held in a 20 um band along its pin edge, at both levels. A read at the
slow corner takes 6.75 ns with the 5% derate, which leaves about 0.6 ns for the wire and the register's setup, so the
register cannot follow its fanout towards the spine. The rotator stage after it has the whole cycle for that wire.

Pins: the 125 LLR and descriptor nets enter the west bay, one pin per track on Metal3 and Metal5 between y 1,086 and
1,114 um (133 tracks), where the top's Metal5 stripes leave a gap; the 83 output nets leave the east bay the same
way. The AHB pins lie on the south edge at the mouth of the even bank's first pin channel (x 1,030 to 1,150 um),
next to the host registers, the TAP and the BIST control in that channel, and the test pins at the mouth of the
second (x 1,560 to 1,680 um). Spread over the whole south edge, 46 of them had crowded into the 18 um west of the
first bank macro, and the ECO's routing over that macro's corner ran short of Metal5 tracks (run r013). clk_core and
rst_core_n enter at the south-west corner.

The rows stop short of the outline where a cell would draw past it. The kit's cells draw their N-well 0.24 um past
their own edge and a row's rail is centred on its edge, so the slice's rows start one site in (x = 0.48 um, on the
same 0.48 um grid) and the top's one row up (y = 3.78 um, on the same rail pattern). Before this, the slice's GDS
reached 0.24 um west of its outline and the top's 0.22 um south of it (run r013).

The top is placed timing-driven. The top's synthesis reads the slice's slow timing view, so a new slice layout gives
the top a new netlist and a new placement, and with wire length alone one such draw spread the cone of the BIST's
decoder flush over 1.2 mm of the spine (run r027, -1.55 ns after the ECO). The strips under the south slices carry
the corner pins' wires, the clock trunk's approach and the south pins' routes, and placement blockages keep them free
of cells east of the corner pins, since timing-driven placement filled them and the global route overflowed there
(run r028). The shift clock buffers, on whose outputs the shift constraints define the group clocks, are kept out of
the placer's buffer removal.

The release's output stage is placed where the placer puts it, without a region. Its output buffer (the two entries
and their read side, which alone take out_ready) lies in the east bay under the decoded-bit buffer and at the spine's
east end, next to the out_* pins, and the floorplan check holds it there. After global placement, any of its registers
that lies outside those boxes or within four rows of their edges moves inside, as far past that margin as it lay
before, so that legalization keeps the moved registers inside (runs r029 to r035). Its record side lies further west
in the spine, by the scheduler, and reaches the buffer through registers. Every region that held the whole stage, or
its record side, in the bay and the spine's east end crowded the bay's mouth beyond what routing can fill (runs r018d
to r018o).

Area
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - one slice outline
     - 0.749 mm2
   * - slice SRAMs (2 x 512x16 two-port, 1 x 256x32)
     - 0.226 mm2
   * - slice cells
     - 0.33 mm2 synthesized, 61.7% of the slice's rows at the floorplan and 69.5% placed with scan flops (run r027)
   * - top level: central region, two bays and the south strip
     - 3.50 + 0.44 + 0.06 mm2
   * - top SRAMs (13 x 512x64, 1 x 64x64)
     - 2.00 mm2

The Q buffer is a latch array (34 entries of 110 bits, 3,740 latches of 27.2 um2), because scan flops of 63.5 um2
would take 0.24 mm2 of the slice's 0.33. Clock tree, repair and hold cells are expected to add 15 to 20% to the placed
area, which leaves the slice little margin (see signoff/pending).

Power
~~~~~

Supply enters at five VDD and five VSS taps on TopMetal1 on the north and south edges of the central region, where
the chip's TopMetal2 straps land. The top's grid is TopMetal1 straps (16 um at a 100 um pitch a net, vertical) and
Metal5 stripes (6 um at a 37.8 um pitch a net, horizontal) over the whole block but the slices and the banks, an
edge bus per net in the south strip, and Metal5 stripes across the SRAMs' Metal4 supply pins. The slices have their
grid on Metal5 and TopMetal1 and their power pins at the ends of their Metal5 stripes on the inner edge.

The IR-drop limit of 2% at 1.25 times the heavier load is 1.6% at the workload's own power, since static drop scales
with the load. It was first shared as 1.0% for the top and 0.6% for a slice, since the two drops add and the slice is
fed from one edge. At RTL freeze, with the slice measured at 0.303% on layout r013, it is shared as 1.2% for the top
and 0.4% for each slice, and the outlines are fixed at 3,240 x 2,160 um for the top and 810 x 925 um for the slice.
At 1.2 V the top's share is 14.4 mV a net.

Load
^^^^

The functional workload is the heavier one (shift is 0.18% VDD and 0.27% VSS on r013). Figures are sign-off's power
of layout r013, with each slice counted at its own run's power.

.. list-table::
   :header-rows: 1

   * - load
     - power
     - current a net
   * - top cells and SRAMs
     - 98.8 mW
     - 82.3 mA
   * - one slice
     - 20.29 mW
     - 16.9 mA
   * - whole block
     - 180.0 mW
     - 150 mA

Path to the slices
^^^^^^^^^^^^^^^^^^

Between a slice's inner edge (x 810 or 2,430 um) and the bank beside it lies a channel of 16 to 20 um, and the
grid's stripes stop at the banks. Along most of a slice's edge, its Metal5 pins can therefore reach the top's grid
only through the channel. In layout r013 the grid's channel repair drew a 2 to 4 um TopMetal1 strap there that ended
with the bank, so most of each slice's current came through the four or five pins per net that face the spine or
the bay, along 45 um (VDD) or 95 um (VSS) of 6 um Metal5 to the first TopMetal1 strap of the net, and then across
the spine's Metal5 to taps up to 500 um away. A 95 um stripe is 1.63 ohm, four in parallel 0.41 ohm, and
16.9 mA through them alone drops 6.9 mV. Sign-off read 1.33% (VDD) and 1.66% (VSS) on r013, both at the north
slices.

Each slice is now fed from its own corner. A TopMetal1 strap of each net runs the full height of the die beside the
slices, a Metal5 stub crosses from every slice power pin of its net to the strap's far edge, each crossing has a
TopVia1 array, and a tap stands on each end of each strap. The fifth tap of each net feeds the middle of the central
region.

.. list-table::
   :header-rows: 1

   * - strap
     - net
     - x (um)
     - width (um)
     - taps
   * - west, beside the slices
     - VSS
     - 811.64 to 826
     - 14.36
     - north and south
   * - west, over the bank's edge
     - VDD
     - 827.64 to 844
     - 16.36
     - north and south
   * - east, over the bank's edge
     - VDD
     - 2,384 to 2,400.36
     - 16.36
     - north and south
   * - east, beside the slices (with the grid's strap at 2,402 to 2,418)
     - VSS
     - 2,414 to 2,428.36
     - 14.36
     - north and south
   * - middle
     - VDD, VSS
     - 1,652 to 1,668 and 1,602 to 1,618
     - 16
     - VDD south, VSS north

From a corner tap the strap reaches the slice's first pin within 50 um (0.021 ohm a square, 0.06 ohm), each stub is
0.3 to 0.8 ohm and its via array about 0.04 ohm, and the 24 or 25 stubs of a net on one slice lie in parallel. So a
slice's own 16.9 mA drops about 2 mV on the way from its tap. Each corner tap also serves part of the central region:
the grid solved alone gives about 30 mA at each corner tap and 11 to 20 mA at the middle ones.

Predicted drop
^^^^^^^^^^^^^^

Solved with the grid alone, with the cells and power of layout r013 (run record "Top grid: straps beside the slices,
taps at their ends", variant B). The same solution of r013's own grid gives exactly sign-off's figures.

.. list-table::
   :header-rows: 1

   * - net
     - r013
     - worst slice
     - worst in the central region
   * - VDD
     - 1.33%
     - 4.9 mV (0.41%)
     - 11.1 mV (0.93%), north, between the middle banks
   * - VSS
     - 1.66%
     - 3.8 mV (0.32%)
     - 13.0 mV (1.08%), south, between the middle banks

Sign-off measured the built grid on layout r040 at 0.91% (VDD, 11.0 mV) and 1.05% (VSS, 12.5 mV) in the functional
workload and 0.14% and 0.15% in the shift workload, against the top's 1.2%; the slice's own run read 0.28% and 0.30%
against its 0.4%, so the two levels together stay at 1.49% and 1.68% at 1.25 times the functional load, against 2%
(the document Static IR drop gives the maps and the taps' currents).

The central region now sets the drop. Sign-off still judges the slice as one node joined to all its pins, so a
slice fed from one end is not charged for the fall along its edge. Along the strap that fall would be up to 10 mV
if the slice drew its current evenly and its own grid carried none of it along the edge, which its own IR run,
fed at all pins at once, does not see either.

RTL freeze
----------

The RTL in rtl/ was frozen at commit 7caa147, after the first full pass of both levels to GDS and sign-off. At
that commit the testbench reached 99.2% of the top's lines and 98.7% of its branches, and 97.5% and 96.8% of the
slice's (sign-off runs of run r010). From the freeze on, a change to rtl/ needs a reason from a report, a review
finding or a failing test, and its commit names that reason.

Four changes were made before release 1.1 and five after it. First, the bench took about 205 s against the 40 s that the sign-off command allows
for it, and nearly all of that went to the Q buffers' 3,740 latch cells per slice, which the simulator ran as one
process each. Commit dceec5c writes each Q-buffer entry as one latch word (latch_word), which synthesis maps to the
same sg13g2_dlhrq_1 cells, and adds an assertion that no entry is read at the edge that opens it. The bench now runs
in about 8 s of simulation. Both levels were laid out again (runs r011 to r013): the slice signs off in both workloads
on layout r013, and the top's open items are those of signoff/pending.

Second, the top's sign-off on layout r013 failed setup at the slow corner by -0.864 ns from the port out_ready, with
174 endpoints in the release's output stage, and slew at the port buffers of out_status[3], out_status[4] and
out_tag[5] (2.808 ns against 2.507 ns). out_ready drove the enables of every output and skid register, and through the
take of a last beat also the half's record and the counter pulses. The placer had pulled that record side 2,000 um
west of the pins, towards the ingest and the scheduler that feed it. The output stage now ends in a two-entry buffer.
The engine writes it, and out_ready reaches only its read side (out_valid, out_full, out_read and out_finish). The
ports show the entry at out_read. The take of a last beat is registered (out_finish) before it frees the record, and
the record inputs from the ingest and the scheduler are registered as they arrive (held_meta_* and held_dec_*), so the
whole stage can be placed in the east bay next to the decoded-bit buffer. The scheduler registers dbuf_half_busy on
its side, so that the path from the release's busy flags through cw_ready and meta_valid crosses the block once a
cycle. Each of these delays is one cycle. A half is set busy after its last decoded-bit write, and the ingest starts
to fill a bank half only after the scheduler frees it at dec_done, so the next handover into that half comes a whole
codeword's beats later and the order of writes, dec_done, handover and flush is kept. The pace of the beats is given in the interface description, section Decoded output.

The other two came from new benches. In the register loop case of the reset cases bench, a BIST start written
over AHB ran a second time when a core reset met the loop after the core had taken the start and before the host
had seen the acknowledge. Commit 0551531 dropped the BIST start of a reload made in the first three clk_core cycles
after a core reset, a guard that the register loop's first load after a core reset, which takes only the snapshot,
has since replaced. In the TAP run of the memory BIST bench, a capture of
BIST_STATUS at the end of the test read neither running nor done. Commit 885ac0f keeps running shown until done is.
Together they add 4 registers and 33 cells to the top's synthesized netlist. Last, the four-state reset bench
(reset_tb) found out_last and out_status unknown after a reset with the two-entry output buffer, whose entries are
written only by a beat; out_last, out_tag and out_status now read 0 while out_valid is low.

After release 1.1 the RTL changed for five reported faults: the medium code's block row 2, the sizes at 9 and 5
rows, a BIST start amid traffic, the output fields at a BIST start, and the register snapshot and BIST result against
a core reset. Their commits give the reasons, and the sections above describe the result.
