Design review
=============

The plan was reviewed against the requirements before design work, by reviewers who had no part in it. They worked
concrete cases through it and reported only faults that they could show. A second round of cases came later from a
reading of the plan and the requirements, and one more finding came from the reference model's error-rate test. Each
row gives the failing case, its severity, the fix that the specification now carries (or the reason for none), and
the test or run that covers it. The layout findings came from the runs of the first full pass.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A long codeword's last layer writes up to 73 cycles after its last read; a short codeword following at the
       8-cycle turnaround writes on the same slots. The scoreboard misses it because the words lie in different halves.
     - high
     - At a code change the new codeword's first read waits 2 x (d_old - d_new) + 2 cycles when that exceeds 8.
     - bench run limit (long, short, medium, short at the iteration limit, against the model)
   * - R2
     - The early-stop decision of a long iteration comes 64 cycles after the next iteration must start; waiting
       costs 448 cycles a codeword and breaks the 18,000-cycle limit.
     - medium
     - The next iteration starts at once; a stop squashes its first layer before that layer's first write.
     - bench run early_stop (a stop in each code, another codeword at once); bench run workload figure
   * - R3
     - At write time the old hard decision is gone, so "no hard decision changed" cannot be formed.
     - medium
     - Each Q-buffer entry also holds the sign of each lane's posterior as read (110 bits an entry with the edge's message limit).
     - bench run early_stop (a decision flips in the last iteration before convergence; iteration count checked)
   * - R4
     - scan_en falls asynchronously to clk_core, so a plain mux gives runt edges and a varying pulse count in capture.
     - high
     - A capture gate per functional clock opens for exactly two pulses after a synchronized request; the group clock
       muxes switch only while the gate is closed and the sequencer is at phase 0.
     - bench run capture (pulse count at the ports, and no pulse within four tck periods of a short request).
       The bench holds the RTL assertions on the pulse count off in test mode, with every other design assertion.
       Netlist shift, capture and shift again from four scan_en phases (make scan-capture): the same captured
       values and two pulses at every flop, on the routed netlists of runs r009 and r010.
   * - R5
     - Ingest could overwrite a freed half while the old codeword still writes it.
     - medium
     - A half returns to the ingest only after its codeword's last posterior write and hard-decision capture.
     - bench run backpressure (LLR stream always valid across codeword ends, each code)
   * - R6
     - Scan and TDO budgets against the rising edge of tck fail for groups that launch on the falling edge.
     - medium
     - Scan ports are constrained against their group's shift clock, TDO against the falling edge of tck.
     - shift-mode constraints, early sign-off check at both levels
   * - R7
     - Smaller sizing values break the cycle limit and several memories.
     - medium
     - Every memory is sized from P in the package; only 15 rows per slice meets the limits.
     - first synthesis record in runs/
   * - R8
     - The Q buffer in scan flops does not fit the slice outline.
     - high
     - The Q buffer is a latch array with a clock gate per entry, off the chains, tested by the slice's BIST.
     - first synthesis record (slice area); bench run registers (BIST pass)
   * - R9
     - The 125 west ports barely fit the channel between the west slices.
     - medium
     - West pins go one per track on Metal3 and Metal5, in the bay between the west slices where the top's Metal5
       stripes leave a gap (133 tracks between y 1,086 and 1,114 um).
     - floorplan check (pin sides); global route of runs r008 to r010 completes (r009's first attempt overflowed
       at the decoded-bit buffer's pins in the east bay, which now has 75 um below it)
   * - R10
     - SRAM input hold (0.8 to 1.05 ns) would take most of the 2% hold-buffer target.
     - medium
     - SRAM clock pins are tapped about 0.5 ns ahead of their port registers.
     - clock and hold checks (make checks) and the flow's reports: SRAM clock pins 0.45 ns ahead of the top's
       register mean, hold cells 1.18% of the routed top's cell area and 0.18% of the slice's (run r010). Run
       r024: SRAM clock pins 0.51 ns ahead, hold cells 1.31% of the top's cell area and 0.22% of the slice's, and
       skew over both levels 0.730 ns against 0.8 ns, once the ECO sizes each slice's clock cell on the routed
       wires (skew 0.906 ns on r013, 1.010 ns on r019 before that step). Run r026: the same hold shares, skew
       0.723 ns at the slow corner and 0.285 ns at the fast corner. Run r036: hold cells 0.84% of the top's cell
       area and 0.32% of the slice's, skew 0.674 ns slow and 0.276 ns fast. Run r039: hold cells 1.39% and 0.32%, skew
       0.803 ns slow (3 ps over the target) and 0.306 ns fast. Run r040, whose ECO sizes the four slice clock
       cells together: hold cells 1.39% and 0.32%, skew 0.783 ns slow and 0.319 ns fast.
   * - R11
     - Tap landings over the slices would put top-level Metal5 inside a slice.
     - medium
     - All ten taps land on the central region's north and south edges; slices are fed at their inner edge.
     - sign-off grid and routing pass at both levels (slice run r008, top run r010)
   * - R12
     - One tap per rail cannot hold the top's share of the IR drop.
     - medium
     - Five VDD and five VSS taps with an edge bus per net.
     - slice: sign-off IR 0.303% functional and 0.049% shift (run r013), against the slice's share, 0.6% until RTL
       freeze and 0.4% since. Top: 1.33% VDD and 1.66% VSS functional (run r013) with each slice's own power counted,
       against the top's share of 1.0%, 1.2% since RTL freeze, so five taps a net on the present grid do not hold it
       yet; shift workload 0.18% VDD and 0.27% VSS (run r013). With the straps beside the slices and the taps at
       their ends (layouts r024 and r026): top 0.96% VDD and 1.11% VSS functional, 0.10% and 0.13% shift; both
       levels together 1.77% at 1.25 times the functional load, against 2%. Layout r036: top 0.96% VDD, 1.07%
       VSS functional, 0.13% VDD, 0.18% VSS shift; both levels 1.55% VDD, 1.71% VSS functional; 0.22% and 0.28%
       shift. Layout r039: top 0.91% VDD, 1.04% VSS functional, 0.14% and 0.15% shift; both levels 1.49% VDD,
       1.68% VSS functional; 0.23% and 0.25% shift. Layout r040: top 0.91% VDD, 1.05% VSS functional, the other
       figures as r039.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - Saturated 6-bit posteriors turn correct bits wrong in the second iteration (all-zero codeword, all LLRs +31 but
       one at -1): Q = 1 - 30 = -29 in the second block row.
     - high
     - Each message is limited to floor(30 / column degree), so a column loses at most 30 in an iteration.
     - model test of the case with and without the limit; model error-rate comparison with an unsaturated decoder
   * - S2
     - The decoded output does not say which burst a codeword belongs to, so bursts open together cannot be told
       apart.
     - high
     - New port out_tag[7:0], the codeword's tag, stable over its beats.
     - bench run bursts (four bursts open, tags checked)
   * - S3
     - A burst change inside a codeword would hang the input or mix two modems' LLRs.
     - medium
     - A codeword's beats are contiguous under one tag, bursts start in descriptor order; each breach has a stated
       outcome and sets an ERROR bit.
     - bench run bursts (TAG, OPEN, LENGTH and DESCRIPTOR cases, and segment "tag change inside a codeword")
   * - S4
     - Port budgets have no stated clock reference, while insertion may reach 5.1 ns.
     - medium
     - Budgets count from the mean clock arrival at the port registers (the constraints use that reference at every
       corner); the integration notes ask the chip to balance neighbours to it.
     - early sign-off check of the constraints; the top's registers at 3.74 to 3.89 ns after the tree, slow corner
       (run r005, placement parasitics)
   * - S5
     - The plan put clk_core 810 um east of the block's south-west corner.
     - medium
     - Slices are 925 um tall, leaving a 40 um south strip and the bays between them; clk_core enters at the true corner and its trunk runs
       east through the strip, inside the 5.1 ns budget.
     - floorplan check (pin sides); insertion 3.74 to 4.03 ns at every register of both levels at the slow corner
       (run r005, before routing)

Model finding
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - M1
     - A flat message limit of 6 leaves 15% of short codewords at 3.5 dB and 26% of medium ones at 4.0 dB with
       correct information bits but fail = 1, and a floor on the medium code.
     - medium
     - The limit per column of S1 replaces the flat limit; the edge table carries it to the slices.
     - model error-rate and fail-flag comparison with the unsaturated decoder

Layout findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - Stacked bank columns: the far pairs' 1,500 wires a side reach the spine only over the near macros, on about
       680 TopMetal1 tracks; global route overflows (132,486 congested edges, TopMetal1 at 133%).
     - high
     - Banks upright in two rows, pin channels running into the spine; congestion falls to 61,035, now in the
       spine, whose cells are about twice the plan's area; with the queue and buffer moved to the bays (L4) the
       top routes.
     - runs r004, r005 and r008 (global and detailed route)
   * - L2
     - Scan capture from four scan_en phases: the stagger ring runs on for two or three tck edges after scan_en
       falls, so 9 flops of u_slice3 capture differently; SRAMs written during shift make 9 read registers X.
     - high
     - Each group clock passes a latch clock gate on scan_en; every SRAM is idle while scan_en is high.
     - tests/scan capture bench (make scan-capture) on the placed netlists
   * - L3
     - Flat timing: the top's and the slice's 8 ns test-mode bounds on scan_en and the core reset add up in series
       (misses of 1.9 to 3.8 ns).
     - medium
     - The core period is shared 5 ns top and 3 ns slice; resets are held in shift.
     - checks/flat_timing.tcl (make checks)
   * - L4
     - The descriptor queue and decoded-bit buffer lay along the spine's south edge and covered 1,568 of its
       1,600 um: 1,724 nets of the even bank had to cross them on 237 TopMetal1 tracks. No place in the spine leaves
       every pin channel open.
     - high
     - The slices shrink to 925 um, where they start at the plan's 62% utilization (the 1,065 um of the plan
       started at about 52%), and the two macros move into the 270 um bays between the north and south slices, at
       the spine's ends and next to their ports. Congestion at global route falls from 71,712 to about 20,000
       edges and the global route completes.
     - run r007 (global route experiments), run r008
   * - L5
     - The two rotators, six-level shifters spread over the spine's 1,600 um, carry most of the remaining
       congestion (71,712 congested edges with them, 28,858 with a plain bank select in their place).
     - high
     - No change: with L4 fixed the top routes with the rotators as they are (run r008). Splitting each rotator per
       slice side made it worse (182,252). The read and inverse rotations fall in cycles of the same parity (13,269
       of 14,461 rotate cycles of the bench run codes also carry a write), so one shared rotator would need the
       inverse rotation a cycle earlier.
     - run r007 (global route experiments)

Reset cases
-----------

Each case that the requirements name for the resets was run on the RTL and on the routed netlists of layout r013
(make reset-rtl reset-netlist CHECK_INPUTS=routed SCAN_STAGE=final, at commit ed8c641), and again, after the fix
below, on the RTL and the routed netlists of layout r024, where every case passed, and once more in the clean
``make signoff`` of commit c5a5f3d on layout r026, of commit b224f3a on layout r036, of commit c444a7c on layout
r039 and of commit 7c84b65 on layout r040, where every case passed
too. The runs are cases of the
reset cases bench (tests/reset), whose logs go to build/reset/cases_rtl_CASE.log and
build/reset/cases_netlist_final_CASE.log. Before it, the bench run resets covered the mid-traffic cases and a sweep of
the core and AHB resets in hclk steps on the RTL only; no run reached a random start state, the netlist, the TAP's
BIST handshake or a BIST start over the register loop. Every pulse has the minimum length of the interface
description (32, 64 and 100 ns), and each run's closing line counts its checks and pulses.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - case
     - run
     - RTL
     - netlist
   * - rst_core_n alone in mid-traffic (LLR, descriptors and output under way, AHB reads and writes and TAP BYPASS
       scans going on): no core port open up to the third edge after the release, no beat of the cut traffic
       leaves, AHB and TAP traffic unchanged, CONTROL kept, counters and ERROR cleared
     - alone; bench run resets
     - pass
     - pass
   * - hresetn alone in mid-traffic: decoding goes on, a write in the reset has no effect, the next codeword decodes
       at the reset CONTROL, the core's counters are kept
     - alone, loop; bench run resets
     - pass
     - pass
   * - trst_n alone in a scan and in mid-traffic: decoding and AHB traffic go on
     - alone; bench run resets
     - pass
     - pass
   * - first cycle after rst_core_n: a descriptor offered through the reset is taken on the fourth edge after the
       release (its port rises on the third), and the codeword decodes; out_ready is high throughout
     - alone, together
     - pass
     - pass
   * - first cycle after hresetn: a write and a read with the address phase on the third edge after the release
       take effect
     - alone, together, loop (32 steps)
     - pass
     - pass
   * - first cycle after trst_n: a scan whose first TMS step is on the third edge reads IDCODE
     - alone, together, tap (10 steps)
     - pass
     - pass
   * - all three together at minimum length, in mid-traffic with an AHB write and a TAP scan under way
     - together; bench run resets
     - pass
     - pass
   * - all three from a random start state (seed 11: the top in two states on the RTL, random cell states on the
       netlist), then the first-cycle accesses and a codeword
     - random
     - pass
     - pass
   * - rst_core_n at each clk_core cycle after a CONTROL write (32 steps, every one of the loop's 8 states met):
       the kept CONTROL reaches the core, shown by a codeword at max_iterations 1 or 2
     - loop
     - pass
     - pass
   * - hresetn at each clk_core cycle after a CONTROL write (32 steps): the write in the first cycle after it reaches
       the core
     - loop
     - pass
     - pass
   * - rst_core_n over a BIST start over AHB (32 steps from the write, 64 from the start showing at desc_ready):
       a start that the core has taken does not run again after the reset
     - loop
     - miss on r013 (steps 32 and 60); pass after commit 0551531 (layout r024)
     - miss on r013 (steps 32 and 60); pass on layout r024
   * - rst_core_n at each clk_core cycle after the TAP's Update-DR of a BIST start (32 steps, 9 handshake states)
     - tap
     - pass
     - pass
   * - trst_n at each tck half cycle after the TAP's Update-DR of a BIST start (10 steps): a running BIST goes on,
       and a later start from the TAP runs a whole BIST
     - tap
     - pass
     - pass

The miss was found on r013. Commit 0551531 fixed it by dropping the BIST start of a reload made in the first three
clk_core cycles after a core reset; since the fault F5 below, the register loop's first load after a core reset
takes only the snapshot, which covers the same case. The host keeps a BIST start in the loop's
transfer register until it sees the core's acknowledge. When rst_core_n asserts in the cycle after the core has taken
the start, before the host's synchronizer has seen the acknowledge, the acknowledge returns to 0 while the request
is 1, so the core reloads the same transfer register after its reset and the BIST starts a second time::

    ERROR 354072.00 ns: BIST start over AHB ran again after core reset step 32
    ERROR 383116.00 ns: BIST start over AHB ran again after core reset step 60
    core reset swept over a BIST start over AHB: 96 steps, 2 ran a BIST again that had started, 1 took a start still on its way

The TAP's start path has a guard against this (the acknowledge follows the request for three cycles after a core
reset).

Each check fails once on a bad input (make reset-cases-bad): a port forced to take transfers during the core reset
(core port open in reset), AHB and TAP accesses one edge before the first cycle (CONTROL reads 00000000, IDCODE reads
00000000, a write lost), and hresetn left out at power-on from a start state that holds no reset in the registers
(seed 5). With every pulse one clock cycle shorter than the minimum (+shorten) the runs give the same results,
because assertion is asynchronous and each synchronizer holds its reset for two edges after the release. The minimum
lengths are therefore not shown to be needed by simulation; they are a margin for the reset network and the cells'
pulse width, which timing sign-off must cover.

Run times on one machine, two simulator threads each: RTL alone 3 s, together 2 s, loop 6 s, tap 4 s, random 2 s;
netlist alone 7 s, together 6 s, loop 17 s, tap 11 s, random 6 s; the three bad inputs 15 s together.

Faults reported after release 1.1
----------------------------------

Each fault came with its failing case. Every fix has a test that fails on the RTL before it and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - A noise-free medium codeword (K' = 5040, CONTROL at reset) ends with fail 1 after eight iterations and a
       wrong information bit: block row 2 of the medium code had 92, 41 and 138 one column early and 74 for 47.
     - high
     - Block row 2 as the standard gives it, in the model's table and the generated ROM.
     - bench run clean (clean codewords of each code stop at iteration 1 with the sent bits); model test of the
       row and of every code's column degrees
   * - F2
     - A BIST start 100 to 8,000 cycles into a long codeword's decode: the slices hand back the layer in flight
       after the one-cycle flush, the write queue's head passes its tail, and the decoder hangs after the test.
     - high
     - The flush is held from the start until the test is done, and writes handed back under it are dropped.
     - bench run bist_traffic (starts from AHB and from the TAP at four moments, traffic after each against the
       model, RTL assertions on)
   * - F3
     - The slice at 5 rows: layer L and L + 64 share a record and edges 512 apart share their signs from the second
       iteration; the top's counters and ports kept their 15-row widths.
     - high at 5 and 9 rows
     - Every memory, counter and port sized from P; more macros at 9 and 5 rows (35 and 45). The 15-row netlists
       are unchanged.
     - make bench-rows: the slices at 9 and 5 rows over three iterations of the long code, and the top at 9 and 5
       rows on a codeword of each code, against the model
   * - F4
     - out_tag and out_status show a stalled beat in the first cycle with out_valid low after a BIST start.
     - low
     - out_last, out_tag and out_status gated with the port's out_valid.
     - the bench's output monitor checks the rule in every cycle of every run; case in bench run registers
   * - F5
     - rst_core_n clears the register snapshot and the BIST result while the hclk side or the TAP copies them, so
       a read can mix old bits with zeros (CODEWORDS 0x000000F7 for 0x000012F7).
     - low
     - Snapshot and the TAP's core copy of the result have no reset; two acknowledge lines, a load decided a cycle
       ahead, acknowledges and done taken on two edges in a row.
     - sign-off crossings check, with the argument in the crossing reasons (no RTL simulation shows the tear)
   * - F6
     - CI passed a routed level with a router marker or negative slack.
     - medium
     - The routing stages and the finish stage write their markers, slacks, unrouted nets and supply faults, and
       make ci-routed-check fails on them unless signoff/pending lists the figure.
     - runs/routed-gate.rst (each kind of fault failing the check once)
