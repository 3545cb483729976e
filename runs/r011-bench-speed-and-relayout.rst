r011 to r017: the layout after the Q-buffer change
==================================================

The bench took about 205 s against the 40 s that the sign-off command allows. Commit dceec5c writes each Q-buffer
entry of the slice as one latch word; synthesis maps it to the same sg13g2_dlhrq_1 cells (3,740 a slice), and the
bench's ten runs now take about 8 s of simulation. The slice's netlist changed (18,574 cells against 18,411, area
+0.4%), so both levels were laid out again. Every run is ``make flow`` at six threads; the top's stages are all
redone whenever the slice's views change, because the top's synthesis reads the slice's timing model.

r011: slice inputs late (commit a9f0745)
----------------------------------------

The slice met timing on its own, but at the top the paths from the rotators into the slices' post_in ports ended
1.434 ns short after the ECO (TNS -221 ns), and each ECO round took its own repair back. The slice's timing model
gave post_in a setup time 0.36 ns higher on average than in r010 (mean 0.276, worst 0.522 ns, against -0.088 and
0.063): the registers behind post_in had been placed up to 0.4 ns of wire inside the slice, where their fanout
pulled them, and the slice's 0.07 pF pins faced a long wire on both sides.

Fix (commit 1c81bf4): registers that an input port alone feeds are held in a band along the pin's edge of the core
during global placement and then moved level with their pin (setting port_registers, {post_in_* ctl_*} in the
slice: 91 registers).

r012: inputs at the pins, a slew miss in the slice (commit 1c81bf4)
-------------------------------------------------------------------

The slice's post_in setup fell to a mean of 0.082 ns and a worst of 0.246 ns. The top's ECO ended at +0.203 ns
(slow), hold +0.228 ns slow and +0.063 ns fast, with no router violations. The slice's two sign-off runs failed
only their electrical item: the address pin A_ADDR[3] of the sign memory u_sign/g_bank[1] had 0.834 ns of slew at
the slow corner against 0.595 ns. The ECO's hold repair had put a buf_1 there after the design repair, driving
400 um and 0.091 pF. Every other item of both runs passed (coverage 97.54% and 96.79%, mutants 90% and 70%,
power 20.29 mW, IR drop 0.303% in the functional workload; 3.31 mW and 0.049% in shift). The project's own checks
on r012: flat timing passed (setup 0.000 ns, hold +0.059 ns; the capture-mode miss of r010 was gone), clock skew
failed at 0.954 ns, the rest passed.

Fix (commit e34923f): the ECO's design repair keeps a 20% slew margin and runs again after every hold repair.

r013: the slice signs off; the top's route stops short (commit e34923f)
----------------------------------------------------------------------

The pin's slew fell to 0.267 ns, and the slice kept setup 0.000 ns and hold +0.075 ns (fast). Both sign-off runs of
the slice pass (SIGNOFF PASS in the functional and the shift workload; runs/r013-signoff-excerpt.txt). The slice's
model changed a little with the ECO, so the top was synthesized and placed again, and came out different: -0.681 ns
at global route (r012: -0.121), -1.224 ns after detailed routing. The first ECO round, with the design repair now
run three times, rerouted 741 nets; the router stopped with 7 violations over the even bank 0's SRAM, and
extraction then stopped on the shorts. The ECO now routes again while violations are left (up to two further
calls); in the same run the second call closed the route. After three rounds the top ended at -0.533 ns (slow,
TNS -48), hold +0.223 ns slow and +0.065 ns fast.

The top's two whole sign-off runs on r013 (runs/r013-signoff-excerpt.txt) passed every item but these: setup -0.864
ns (slow) from out_ready, 174 endpoints, in the functional, capture and BIST modes; shift-mode output hold at
scan_out[19], -1.308 ns slow and -0.538 ns fast; slew 2.808 ns against 2.507 ns at the port buffers of
out_status[3], out_status[4] and out_tag[5]; and, in the functional workload, IR drop 1.33% VDD and 1.66% VSS
against 1.0%. DRC (0 violations), LVS, the bench, coverage (99.20% and 98.73%), mutants (29 of 30, 18 of 20
control), power (180 mW functional, 20.3 mW shift) and IR drop in shift (0.18% and 0.27%) passed. Sign-off's cell
area figure of the top is 975,623 um2, against 894,577 um2 on layout r010 (+9%; not broken down by cause). The
project's own checks, run in the CI build of commit c138554 (the same GDS), found the same two timing misses in
flat timing (setup -0.508 ns, 164 endpoints; shift output hold -1.583 ns slow), clock skew 0.906 ns against 0.8 ns,
and passed insertion (4.263 ns), hold cells (0.21% and 1.39%), shift edges (23.4 ns), the false-path proof, the
scan flush and capture, and the reset benches.

In the flow's extraction the failing paths were of two kinds. Into the slices, 56 endpoints of u_slice2 and 39 of
u_slice3 missed, down to -0.49 ns, while every path out of the slices had at least 2.12 ns to spare and hold both
ways at least 0.25 ns at the fast corner. The tree had balanced the slices' registers with the top's (3.89 against
3.94 ns), but after routing the top's tree had grown by 0.24 ns and the short way to the slices' clock pins by 0.07
ns, which left the slices' registers 0.22 ns ahead of the top's mean. The other kind runs from the port out_ready
to the release's output registers: the release's output stage lay spread from x = 1,100 to 3,080 um along the
spine, 2,000 um from its pins, and the path crossed the die twice (-1.27 ns at placement, -0.53 ns after the ECO).

r014: the slices clocked later (commit e34923f with a trial change, not kept)
----------------------------------------------------------------------------

The slices' registers were clocked 0.4 ns after the top's mean at the tree (a trial setting block_clock_offset; one
delay cell ahead of each slice's clock pin, 0.32 ns). The placement is that of r013. At global route the paths into
the slices left the list of the worst, and the worst path was out_ready's (-0.671 ns); after detailed routing the
top stood at -0.695 ns (TNS -43, against -1.224 and -75 in r013), and the first ECO round's estimate at -0.426 ns
(TNS -14). That round rerouted 4,605 nets (r013: 741), and the router stopped with 4, then 3 violations after all
three calls; extraction then stopped on the shorts (nets near the even bank 0's SRAM, as in r013). The trial is not
in the flow; it stays the first candidate for the slices' input paths once the ECO's routing holds.

r015: the release's output stage (trials, not kept)
---------------------------------------------------

On r013's routed layout, the release's output stage lies in two parts: the data side (out_data, the gear and window
registers, the skid data) at x = 2,170 to 3,230 um by the decoded-bit buffer, and the record side (out_valid,
out_status, out_tag, out_last, the skid's valid, status and tag, the record registers) at x = 1,000 to 1,130 um, by
the scheduler and the descriptor side. out_ready enters at the east edge (x = 3,240 um), steers the skid registers
on the record side and the output registers on the data side, so its paths cross the spine twice. Two placement
trials were stopped at placement. Holding the 81 registers that drive out_data, out_last, out_tag and out_status in
a band at the east edge failed detailed placement (the band has rows only in the spine), and with a 60 um band the
paths from the output stage's own control registers (window_left, gear_fill) into them reached -8.1 ns at
placement, and out_ready's -6.3 ns. A region for the whole output stage in the east end of the spine failed
detailed placement as well: the decoded-bit buffer fills the east bay, and the region shut out the repair buffers
of the paths that cross it. Neither was kept. The record side of the stage has to move east with its data side,
which takes a region that leaves room for the buffers of the paths that cross it; that is open.

r016: delay cells at the scan output ports (commit c1d3d54, reverted)
--------------------------------------------------------------------

Chain 19 ends on an AHB-side register (u_regs/u_host/codewords_copy[19]), whose shift clock arrives about 2 ns
before the mean of the core registers that the port's budget is held against. The ECO put two delay cells after the
driver of every top scan output port. Run r016 is the clean CI build of that commit. Up to the ECO it equals r013
(the slice's GDS by checksum, the top's global route at -0.681 ns). The ECO added the 40 delay cells and 20 more
port buffers, most of them in the south strip by the AHB and scan pins; the router left 27, then 7 and 7 violations
there (x 800 to 870 um, y 25 to 36 um) after its three calls, and extraction stopped on the shorts. Commit c138554
reverts the change; the next attempt places the delay cells by the chain's last register instead of at the pin.

r017: a region for the release's output stage during global placement (trials, not kept)
----------------------------------------------------------------------------------------

A region held the output stage's standard cells during global placement alone and was then taken off, so that
repair buffers and legalization stayed free. Each trial was judged at placement (setup after the placement repair,
ideal clocks), against r013's placement at -1.267 ns (TNS -24.5):

* r017a, the spine from x = 1,900 to 2,430 um and the strip south of the decoded-bit buffer's pin band: -3.82 ns
  (TNS -2,177), from the scheduler's queue (u_sched/u_queue), which the region had pushed apart;
* r017b, the spine from x = 2,330 to 2,430 um and the same strip: -3.93 ns (TNS -1,677), from the codeword-count
  pulse into the AHB counters (u_regs/u_core/codewords);
* r017c, as r017b without the two count-pulse registers: -3.47 ns (TNS -2,176), again into the scheduler's queue.

Each trial moved much of the rest of the placement, so none was carried to routing. out_ready's path stays open.


Mutant survivors of the r013 sign-off runs
------------------------------------------

The mutant check draws 30 mutants and 20 control mutants a level. On r013 these survived (the sign-off command's
wording, shortened):

* slice 9, Q-buffer entry clock gate's test enable stuck at 0, and slice 10, the reset synchronizer's bypass select
  stuck at 0: both act only with test_mode high, and both benches run with test_mode low. The netlist scan tests
  (tests/scan) drive test mode but are not part of the mutant check.
* slice 92 (BIST element count stuck at 0, in u_bist.mem_read), 101 (sign memory bank 1 written on every write),
  102 (a lane's first read takes run_index instead of 0) and 107 (the sign memory read every cycle): neither the
  top's bench nor the slice bench catches them. Whether each is equivalent has not been proved.
* top 14 (an SRAM wrapper's BIST read-enable register without reset): the register is loaded on every clock edge
  out of reset (rtl/sram_1p.sv), so it can differ only until the first edge, before any access; this is a reading
  of the RTL, not a proof.
* top 94 (a case match in the release's window logic stuck at 1) and 104 (u_slice2's layer_done inverted in the
  final mask): not caught by the top's bench; not proved equivalent.

The slice bench caught slice mutants 16, 93 and 103, and the registers run's decodes (commit 3ca6ce1) caught slice
mutant 2; with the design's bench alone the slice is at 27 of 30 and 14 of 20, the control figure at its bar.
