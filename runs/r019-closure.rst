r019 to r023: the top routed after the closure trials
=====================================================

Each run is ``make flow`` at six threads from r018l's configuration on, with one change a run. The slice was laid
out once, in r019, with its rows one site in (so that no cell draws its N-well past the outline); the slice's
sign-off passed in both workloads on that layout, and its views stayed fixed for r020 to r023.

r019: routed, two of the project's checks fail
-----------------------------------------------

Detailed routing left no violations (308 s) and the ECO closed its routing in one router call (371 s in all). The
flow's final timing read +0.293 ns setup at the slow corner and +0.227 / +0.067 ns hold. Two checks failed:

* flat timing: five paths from scan_in ports into the slices' first scan flops, -0.872 ns at worst, against the 8 ns
  that scan_ports_unused.sdc allows outside shift. The top sees only the slice's pin, and behind it the slice's input
  buffer and the flop's scan setup take about 1.2 ns; the top had left chains of buf_1 there (one drove 0.186 pF
  with a 1.17 ns edge) after the four delay cells that shift hold needs.
* clock skew: 1.010 ns. The slices had been balanced to the top's mean plus 0.2 ns, for the growth of r013's top
  tree from the placement estimate to the routed wires (0.25 ns), but this time the top grew by 0.03 ns, and one
  delay cell overshot by 0.19 ns at the tree: the slices' registers ended 0.25 ns past the top's mean.

r020: the slices' scan pins moved to the side channels (stopped)
----------------------------------------------------------------

Moving the slices' 24 scan pins to the first and third pin channel, on each slice's side, read -1.651 ns at global
route (TNS -40.3), from the even bank's read registers into u_slice2 through the rotator. The run was stopped in
detailed routing and the pins went back.

r021: a flow bound on the scan inputs, the slices' clocks sized on the routed wires
-----------------------------------------------------------------------------------

Two changes: a flow-only bound of 6.5 ns from scan_in to the slices' pins (constraints/ldpc_dec/flow_scan_inputs.sdc),
and an ECO step that sizes each slice's clock delay cell on the extracted wires to the master that brings the slice's
registers nearest the top's register mean. Global route read +0.120 ns, the ECO left +0.332 ns setup and +0.237 /
+0.071 ns hold, and the slices' registers came within 0.014 ns of the top's mean (buf_4 each). The project's
checks passed on clock skew (0.715 ns, insertion 3.661 ns), flat timing (setup met, hold +0.069 ns), hold cells
(0.22% / 0.88%) and shift edges (24.357 ns), but the four-state reset bench failed on the RTL itself::

    ERROR 562000: core outputs unknown: llr_ready 0 desc_ready 1 out_valid 0 out_last x out_status xxxxxxxx
    RESET FAIL: 2616 errors in 7847 checks

The new two-entry output buffer's entries are written only by a beat, so out_last and out_status were unknown from
the reset to the first beat.

r022: the entries reset
-----------------------

With the entries' last, tag and status reset (commit 15a8baf), global route read -0.438 ns, and the extracted
timing after detailed routing -1.174 ns, TNS -205 ns, from the scheduler's wr_rotation register through the inverse
rotator into the banks' write port registers (capture clock 0.36 ns ahead of the launch). The ECO's setup repair
was taken back whole, since its worst endpoint was the new scan-input bound behind the ECO's own delay cells
(-1.583 ns at u_slice0/scan_in[2]); the final timing read -1.121 ns. The RTL change went another way.

r023: out_last, out_tag and out_status gated by out_valid
---------------------------------------------------------

out_last, out_tag and out_status now read 0 while out_valid is low (commit 74efd3c), with the entries unchanged.
Global route read -0.555 ns (TNS -1.7), the extracted timing after detailed routing -1.110 ns, and the ECO brought
it to +0.250 ns setup and +0.227 / +0.067 ns hold, closing its routing in one call. The reset benches pass. Clock
skew failed at 0.872 ns: the top's tree came out 0.6 ns later than in r021 (register mean 4.207 ns), the ECO chose
delay gates (dlygate4sd1 and sd2) ahead of the slices' pins, and their slow edges (0.86 ns at the pin) made the
slices' own trees slower than the timing view's insertion at a sharp edge, which the ECO had read: the slices'
registers ended at up to 4.457 ns against the top's latest 4.309 ns. The ECO now reads the slice's insertion at the
slew that reaches its pin.

r024: the reset tree's nets named apart from its buffers
--------------------------------------------------------

r023's layout stopped sign-off's netlist reader::

    final.v:258153: ERROR: Cannot add cell `\reset_core_0_1' because a signal with the same name was already created

The reset tree named each region's buffer and its output net alike (18 of them). With the nets renamed
(reset_core_C_R_x) the layout came out the same as r023's with the ECO's slew-aware clock sizing: global route
-0.555 ns, extracted after detailed routing -1.110 ns, and after the ECO +0.204 ns setup at the slow corner and
+0.227 / +0.067 ns hold (flow's final extraction), the ECO's routing closed in one call, the slices' clock cells
buf_1 with their registers 0.037 to 0.060 ns after the top's mean (4.195 ns). Detailed routing took 610 s and the
ECO 245 s.

The project's checks on r024, all passing (make -k checks scan-shift scan-capture reset-rtl reset-netlist bist-netlist
CHECK_INPUTS=routed SCAN_STAGE=final):

.. list-table::
   :header-rows: 1

   * - check
     - r013
     - r024
   * - clock insertion, skew over both levels (slow)
     - 4.263 ns, 0.906 ns (fail)
     - 4.319 ns, 0.730 ns
   * - flat timing, setup and hold
     - -0.508 ns setup, -1.583 ns shift output hold (fail)
     - met, hold +0.067 ns (fast)
   * - hold cells, slice and top
     - 0.21%, 1.39%
     - 0.22%, 1.31%
   * - shift edges of the five groups
     - 23.4 ns
     - 24.334 ns
   * - scan flush, capture at four scan_en phases, reset benches, BIST from TAP and AHB
     - pass (BIST and reset cases not yet run)
     - pass

The floorplan check fails on the slice's start utilization, 62.038% of its rows against 62%, since the rows start
one site in (61.997% on r013); signoff/pending lists it.

r025: the stitch rule for first stages at group crossings (not kept)
--------------------------------------------------------------------

Sign-off's crossing check on r024 failed in both workloads::

    fail reset/hresetn: hresetn to u_clock.u_reset_hclk.stage1: stage 1 of 2 (u_clock.u_reset_hclk.stage1) must feed
    one flip-flop of its own clock and nothing else, and feeds scan_lockup_0, u_clock.u_reset_hclk.stage2

Scan chain 7 leaves the host tree on the host reset synchronizer's first stage, so the lockup latch into the core tree
is a second load of that stage. A stitch rule that trades such a flop with the nearest earlier flop of its group
that is not a first stage (commit 37b1d7b) swapped u_clock/u_reset_hclk/stage1 with its stage2, and the top's
global route then overflowed (-0.250 ns, 174% at worst, 78 gcell edges short, and the flow refused detailed
routing). The rule was taken back (commit 81b1247), r024 stands, and the crossing miss is open in signoff/pending.

Port paths of every interface on r024
-------------------------------------

Worst slack of the paths that start or end at each interface's ports, from the sign-off run of layout r024 in
functional mode (its timing table of the slowest and fastest corner; ns):

.. list-table::
   :header-rows: 1

   * - interface
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
     - worst setup path (slow)
   * - LLR input (llr_*)
     - +1.094
     - +0.570
     - +3.233
     - +0.158
     - llr_valid to u_ingest/err_tag
   * - descriptors (desc_*)
     - +0.233
     - +0.626
     - +2.105
     - +0.228
     - desc_valid to u_release/u_bursts/stage[4]
   * - decoded output (out_*)
     - +0.370
     - +0.773
     - +2.395
     - +0.274
     - u_bist/bist_active to out_valid
   * - AHB-Lite (h*, irq)
     - +5.432
     - +0.239
     - +7.247
     - +0.053
     - hready to u_regs/u_host/read_select[6]

out_ready no longer appears among the worst: it reaches the output buffer's four read-side registers alone. On r013
it missed by 0.864 ns into 174 registers, and the port buffers of out_status and out_tag missed their slew limit; on
r024 the electrical item passes.
