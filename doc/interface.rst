Tobago-LDPC interface
=====================

This is what the decoder shows at its ports and registers. A chip team can verify the block from this page and the
codes' base matrices (DOCSIS 3.1 Physical Layer Specification, section 7.4.3.2). The arithmetic that decides every
output bit is given in the specification, in the section on the decoding algorithm.

Ports
-----

Every port is a plain scalar or packed vector. Inputs are sampled on the rising edge of the clock named in the table.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - clk_core
     - in
     - 1
     -
     - south, west end
     - core clock, 125 MHz
   * - rst_core_n
     - in
     - 1
     - async
     - south, west end
     - core reset, active low
   * - llr_valid
     - in
     - 1
     - clk_core
     - west
     - an LLR beat is offered
   * - llr_ready
     - out
     - 1
     - clk_core
     - west
     - the beat is taken when llr_valid and llr_ready are both high
   * - llr_data
     - in
     - 48
     - clk_core
     - west
     - eight LLRs, LLR i in bits 6i+5 to 6i, first in stream order at i = 0, two's complement
   * - llr_tag
     - in
     - 8
     - clk_core
     - west
     - burst tag of the codeword that the beat belongs to
   * - llr_last
     - in
     - 1
     - clk_core
     - west
     - last beat of a codeword
   * - desc_valid
     - in
     - 1
     - clk_core
     - west
     - a burst descriptor is offered
   * - desc_ready
     - out
     - 1
     - clk_core
     - west
     - the descriptor is taken when desc_valid and desc_ready are both high
   * - desc_data
     - in
     - 64
     - clk_core
     - west
     - burst descriptor (see below)
   * - out_valid
     - out
     - 1
     - clk_core
     - east
     - a beat of decoded bits is offered
   * - out_ready
     - in
     - 1
     - clk_core
     - east
     - the beat is taken when out_valid and out_ready are both high
   * - out_data
     - out
     - 64
     - clk_core
     - east
     - 64 decoded information bits, the earliest in bit 0
   * - out_last
     - out
     - 1
     - clk_core
     - east
     - last beat of a codeword
   * - out_tag
     - out
     - 8
     - clk_core
     - east
     - burst tag of the codeword, equal on every beat of it
   * - out_status
     - out
     - 8
     - clk_core
     - east
     - decoding result of the codeword, equal on every beat of it (see below)
   * - hclk
     - in
     - 1
     -
     - south
     - AHB-Lite clock, 62.5 MHz, asynchronous to clk_core
   * - hresetn
     - in
     - 1
     - async
     - south
     - AHB-Lite reset, active low
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hburst[2:0], hprot[3:0], hwdata[31:0], hready
     - in
     -
     - hclk
     - south
     - AHB-Lite subordinate inputs
   * - hreadyout, hrdata[31:0], hresp
     - out
     -
     - hclk
     - south
     - AHB-Lite subordinate outputs
   * - irq
     - out
     - 1
     - hclk
     - south
     - interrupt, active high, level
   * - tck, tms, tdi, trst_n
     - in
     - 1 each
     - tck
     - south
     - IEEE 1149.1 test access port, 20 MHz
   * - tdo
     - out
     - 1
     - tck (falling)
     - south
     - IEEE 1149.1 test data out
   * - test_mode
     - in
     - 1
     - static
     - south
     - 1 in every test mode (shift and capture)
   * - scan_en
     - in
     - 1
     - async
     - south
     - 1 in scan shift, 0 in capture
   * - scan_in
     - in
     - 20
     - shift clock of the chain's group
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 20
     - shift clock of the chain's group
     - south
     - scan chain outputs

The LLR stream
--------------

A codeword is sent as contiguous beats under one tag. It carries its transmitted LLRs in the code's natural order: the
K' information LLRs first, then the N - K parity LLRs. The shortened information positions K' to K - 1 are not sent.
The last beat is marked with llr_last, and its LLRs beyond the codeword are ignored. A codeword of the long code with
K' = 14400 takes 2025 beats, and the long code with K' = 1 takes 226 beats.

An LLR is a 6-bit two's complement value, positive for a 0 bit. The value -32 is taken as -31.

Rules for the sender:

* Once llr_valid or desc_valid is high, it stays high, with the same beat or descriptor, until the transfer.
* The tag can change only on the beat after llr_last.
* A burst's descriptor is accepted before the burst's first beat is offered, and bursts start in descriptor order.
* At most four bursts are open at once. A burst opens when its first beat is offered and its tag matches the next
  descriptor while fewer than four bursts are open; its descriptor then leaves the queue, before that beat is taken.
  The burst closes after its last codeword's last beat.
* The number of beats of a codeword is ceil((K' + N - K) / 8), with K' taken from the descriptor.

A beat that breaks these rules is handled as follows, and sets a bit of the ERROR register:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - ERROR bit
   * - a beat inside a codeword whose tag differs from the codeword's first beat
     - the beat is taken as part of the codeword
     - TAG
   * - first beat of a codeword whose tag matches neither an open burst nor the next descriptor
     - beats are taken and dropped up to and including llr_last; no output
     - TAG
   * - a fifth burst would open
     - beats are taken and dropped up to and including llr_last; no output
     - OPEN
   * - llr_last comes before the expected beat count
     - the missing LLRs are taken as 0 and the codeword is decoded
     - LENGTH
   * - no llr_last on the expected last beat
     - the codeword ends there; the following beats up to and including llr_last are dropped
     - LENGTH
   * - descriptor with code 3, a codeword count of 0, or info_length or last_info_length of 0 or above K, whatever
       the count
     - the descriptor is dropped
     - DESCRIPTOR

An LLR-stream bit is set no later than the transfer of the next beat, and DESCRIPTOR within three clk_core cycles
of the descriptor's transfer.

While no descriptor has arrived for a new tag, llr_ready stays low; once one is queued, the first beat's tag is
compared with it. A codeword dropped for OPEN leaves its burst's descriptor at the head of the queue, so the burst
can open later when an open burst closes. desc_ready is low while the descriptor queue holds 64 descriptors that
have not opened, and high within two cycles whenever it holds fewer, outside a reset and the memory BIST.

Burst descriptor
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - tag
     - burst tag, equal to llr_tag on the burst's beats
   * - 9:8
     - code
     - 0 long (16200, 14400), 1 medium (5940, 5040), 2 short (1120, 840); 3 is rejected
   * - 19:10
     - count
     - codewords in the burst, 1 to 1023
   * - 33:20
     - info_length
     - K' of every codeword but the last, 1 to K
   * - 47:34
     - last_info_length
     - K' of the last codeword, 1 to K
   * - 63:48
     - reserved
     - ignored

Decoded output
--------------

Codewords leave in the order in which their last LLR beat arrived. Each codeword sends its K' hard-decided information
bits in natural order, 64 bits a beat, ceil(K' / 64) beats; bits of the last beat beyond K' are 0. out_tag and
out_status are constant over a codeword's beats, and out_data, out_last, out_tag and out_status are held while
out_valid is high and out_ready is low.

The beats leave through a two-entry output buffer beside the east pins. out_valid comes from a register, and out_data,
out_last, out_tag and out_status from the buffer entry being offered, through one 2:1 multiplexer. out_ready goes
only to the buffer's read side, four registers in all. When out_ready falls, the decoder keeps offering its beat,
holds one more in the buffer and then waits, so no beat is lost at any pattern of out_ready. While out_valid is low,
out_last, out_tag and out_status read 0 and out_data is undefined.

The output engine fills the buffer window by window. A window is Zc words of the decoded-bit buffer (180 bits of the
long or medium code, 56 of the short code). The engine reads the next window only after the last chunk of the one
before has left, one word a cycle in the cycles without a decoder write and with two cycles of read latency, and then
sends it in chunks of up to 64 bits, one a cycle. The decoder writes the next codeword's hard decisions in at most
every other cycle, so a window's reads take Zc + 2 cycles with nothing else decoding and up to 2 Zc + 2 while the
next codeword decodes. With out_ready held high, out_valid therefore falls between beats of a codeword:

.. list-table::
   :header-rows: 1

   * - code, K'
     - beats
     - cycles from the first beat to the last, nothing else decoding
     - the same, next codeword decoding
     - longest time with out_valid low between two beats
   * - long, 14400
     - 225
     - about 880
     - up to about 1,360
     - 9 cycles, 15 while the next codeword decodes
   * - medium, 5040
     - 79
     - about 224
     - up to about 308
     - 6 cycles, 9 while the next codeword decodes
   * - short, 840
     - 14
     - about 60
     - up to about 75
     - 7 cycles, 9 while the next codeword decodes

A shortened codeword takes ceil(K' / 180) windows (ceil(K' / 56) for the short code), each of Zc + 2 to 2 Zc + 2
cycles of reads and one cycle per chunk.

.. list-table:: out_status
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - fail
     - 1 when decoding reached the iteration limit without meeting the stop condition
   * - 4:1
     - iterations
     - iterations run, 1 to 8
   * - 5
     - burst_last
     - 1 on the burst's last codeword
   * - 7:6
     - code
     - the descriptor's code

Registers
---------

The registers are reached over AHB-Lite at byte addresses in haddr[11:0], 32-bit word accesses only. A transfer of
another size, or to an address not listed, completes with OKAY, writes nothing and reads 0. Reserved bits, and all
bits above a register's fields, read 0 and ignore writes. Every transfer completes
without wait states (hreadyout is always 1) and hresp is always OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4C445043
     - block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0x00000181
     - bit 0 enable; bits 3:1 reserved; bits 7:4 max_iterations (1 to 8, other values read back as written and act as 8); bits 9:8 beta
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 busy, from the offer of a codeword's first beat, dropped codewords included, until its last output
       beat is taken (queued descriptors and open bursts alone do not set it); bit 1 bist_running; bit 2 bist_done;
       bit 3 bist_fail
   * - 0x00C
     - ERROR
     - RW1C
     - 0
     - bit 0 TAG; bit 1 OPEN; bit 2 LENGTH; bit 3 DESCRIPTOR
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - bits 3:0 enable the ERROR bits onto irq; bit 4 enables bist_done onto irq
   * - 0x014
     - CODEWORDS
     - RO
     - 0
     - codewords sent, modulo 2^32; a codeword counts when its last beat is taken
   * - 0x018
     - FAILURES
     - RO
     - 0
     - codewords sent with status fail, modulo 2^32; a codeword counts when its last beat is taken
   * - 0x020
     - BIST_CONTROL
     - WO
     - 0
     - write 1 to bit 0 to start the memory BIST; reads 0
   * - 0x024
     - BIST_FAIL
     - RO
     - 0
     - bit k is 1 when memory k failed: bits 5:0 the even posterior bank, bits 11:6 the odd bank, bit 12 the
       decoded-bit buffer, bit 13 the descriptor queue, and for slice s (0 to 3) bits 14+4s to 17+4s its two sign
       macros, its record macro and its Q buffer

irq is high while any ERROR bit and its enable are both 1, or while bist_done and its enable are both 1.

With enable at 0 the decoder finishes the codeword in decode and starts no other. It still takes one codeword into
a free bank half, after which llr_ready stays low, and descriptors into the queue. max_iterations and beta are
read at the start of each codeword.

The registers live in the hclk domain and reach the core domain through a request and acknowledge loop that runs
continuously. A write to CONTROL or ERROR takes effect in the core within 24 hclk cycles of the transfer's data phase.
A read of STATUS, ERROR, CODEWORDS, FAILURES and BIST_FAIL returns a snapshot taken in the core at most 24 hclk cycles
before the transfer's data phase. So a bit of ERROR that is cleared may read as 1 for up to 24 hclk cycles after the clear.
Such a read always returns the values of one whole snapshot, never a mix of two. While rst_core_n is asserted, and
until the first snapshot after its release reaches the hclk side (within 24 hclk cycles of the release), these
registers read the last snapshot taken before the reset.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, reset by trst_n or by five tck cycles with tms high.
The instruction register captures 0b0101. TDO changes on the falling edge of tck.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - register
     - meaning
   * - IDCODE
     - 0b0001
     - 32 bits
     - 0x01D9C001 (part 0x1D9C, version 0, manufacturer field 0 for chip integration to set); the default instruction
   * - BIST_CONTROL
     - 0b1000
     - 1 bit
     - a 1 shifted in and updated starts the memory BIST
   * - BIST_STATUS
     - 0b1001
     - 33 bits
     - captures bit 0 running, bit 1 done, bit 2 fail, bits 32:3 BIST_FAIL bits 29:0
   * - BYPASS
     - 0b1111
     - 1 bit
     - bypass; every unused code selects it too

BIST_STATUS reaches the tck domain through synchronizers. It reads running 0 and done 0 before the first start and
after a core reset. A start from the TAP shows as running within six tck cycles of its Update-DR, which is sooner
than BIST_STATUS can be selected and captured, and a start from AHB within 24 hclk and six tck cycles of the write's
data phase. From then on every capture has exactly one of running and done set, until the next start or a core
reset. Running stays set until done is shown, and a capture that shows done also holds the final fail bits. Done
is shown once the core's done has been high at two rising tck edges in a row, with the fail bits of the run that set
it; a done that a new start or a core reset ends within one tck cycle is not shown. So
software can poll BIST_STATUS while running reads 1 and take the result from the first capture that shows done.

Memory BIST
-----------

A start from either the AHB register or the TAP starts the BIST when it is not running; a start while it runs is
ignored, so the order of two starts from the two sides does not matter. The BIST is meant to be started while the
decoder is idle. It tests every one of the 26 macros and the four slices' Q buffers with a March C- pattern and destroys
their contents. A start clears the decoder as a core reset does: codewords in flight, open bursts and queued
descriptors are lost, and out_valid can fall without a transfer. llr_ready, desc_ready and out_valid stay low from
the start until the BIST is done. Both the register and the TAP read the same running, done, fail and per-memory
results, which stay until the next start or a core reset. A start keeps ERROR, CODEWORDS, FAILURES and the AHB
registers.

A start runs the BIST at most once. A start that the core has taken does not run again, even when a reset meets the
register loop or the TAP's start handshake before the side that sent the start has seen the acknowledge. A start
that has not reached the core when a reset is asserted may be dropped, and so may one made during rst_core_n or in
the 24 hclk cycles after its release. A later start is always taken.

Resets
------

Each reset is asserted asynchronously and released synchronously, through a two-stage synchronizer in its own clock
domain. The table gives what each one clears alone, and its minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - rst_core_n
     - decoder, ingest, release, descriptor queue, BIST results, the core side of the register loop, which holds
       ERROR, CODEWORDS and FAILURES
     - AHB registers, TAP
     - 4 clk_core cycles (32 ns)
   * - hresetn
     - AHB registers (to their reset values), the hclk side of the register loop
     - everything in the core: codewords in flight continue with the configuration they had
     - 4 hclk cycles (64 ns)
   * - trst_n
     - TAP controller (to Test-Logic-Reset, IDCODE selected)
     - everything else
     - 2 tck cycles (100 ns)

No port accepts a transfer while the logic behind it is in reset. llr_ready, desc_ready and out_valid are 0 from the
assertion of rst_core_n until the first rising clk_core edge after its synchronized release, so they can rise on the
third or fourth rising edge after rst_core_n rises. llr_valid, desc_valid and out_ready are ignored over the same
time. hreadyout stays 1 during hresetn, and a transfer has no
effect until the synchronized release of hresetn, on the second or third rising hclk edge after hresetn rises.
STATUS, ERROR, CODEWORDS, FAILURES and BIST_FAIL read 0, and irq is 0, until the first snapshot arrives, within
24 hclk cycles of the release. An ERROR clear whose data phase lies in the 24 hclk cycles before hresetn is asserted
may be lost. After a core reset the core reloads CONTROL from the hclk side within 24 hclk cycles, and
until then uses the reset values (enable 1, max_iterations 8, beta 1). After an AHB reset the core takes the reset
values of CONTROL within 24 hclk cycles of the release; a codeword already started keeps the configuration it was
started with, and ERROR, CODEWORDS and FAILURES keep counting in the core. The TAP stays in Test-Logic-Reset until
the synchronized release of trst_n, so the first TMS value that it takes is the one at the third rising tck edge
after trst_n rises (the fourth when the release meets a synchronizer edge).

What a reset does to a BIST start is given with the memory BIST above. An ERROR clear acts in the core within
24 hclk cycles of its data phase or, when rst_core_n is asserted in that time, within 24 hclk cycles of rst_core_n
rising. It clears every flag set before it acts. A clear that is on its way to the core when rst_core_n is
asserted may be dropped, because the first load after the release takes only the snapshot; the reset has cleared
every flag that it would have cleared.

Test modes
----------

The mode is set by test_mode and scan_en, as the specification's clocking section describes: functional (0, 0),
scan shift (1, 1), scan capture (1, 0). Memory BIST runs in functional mode. The scan chains, their lengths and the
stagger of the five shift clocks are given in the chain and stagger definition.
