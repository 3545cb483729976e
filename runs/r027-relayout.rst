r027 to r033: the slice's rows, and a top that closes by timing-driven placement
===============================================================================

The last miss of r026 was the slice's start utilization, 62.038% of its rows against the specification's 62%. Any
fix changes the slice, so the slice's views change and both levels are laid out and signed off again. These runs are
that re-layout. Each run is the full flow of both levels at six threads in one build folder, unless the table says
otherwise.

The slice's rows (r027)
-----------------------

The sign macros sat at y = 5.36 um, the rows' origin. Their top plus the 4 um halo came to 229.13 um, so the row at
228.38 um was cut away over the whole width, and the first full row started at 232.16 um. The record macro's gap
holds exactly its 34 rows, so nothing is gained there. Commit 5632ba4 moves the sign macros 0.84 um down (two
horizontal track pitches, so that their pins keep their place on the tracks) to y = 4.52 um. Their top plus halo is
then 228.29 um, and the row at 228.38 um is kept: 1,686 sites more.

.. list-table::
   :header-rows: 1

   * - slice, floorplan check and flow
     - r026
     - r027
   * - start utilization
     - 62.038%
     - 61.7%
   * - placed utilization
     - 69.9%
     - 69.5%
   * - setup, hold slow, hold fast (flow's final extraction)
     - latch paths at 0.000, +0.241, +0.069 ns
     - latch paths at 0.000, +0.229, +0.042 ns
   * - router violations
     - 0
     - 0

The slice stayed the same in every later run (its ECO DEF has the same hash in r027 to r033).

Why the top moved (r027)
------------------------

The top's synthesis reads the slice's slow timing view, so the new slice gave the top a new netlist, and with it a
new placement. With wire-length placement the cone from the BIST's decoder flush (a one-cycle pulse from u_bist into
most of the scheduler's next-state logic) was spread over 1.2 mm of the spine, crossing it east and west four times::

    u_bist/flush$_DFF_PN0_ -> u_sched/next_column[2]$_DFFE_PP_   -4.552 ns at placement (ideal clocks)
    u_banks/u_odd3/read_data[14]$_DFF_P_ -> u_slice3/post_in_data[74]   -1.554 ns after the ECO

The placement stage's setup repair reached +0.457 ns in its own count and was then taken back whole ("timed in full,
it ended worse than it began"). We tried it without buffer removal, without cell moves, without the SRAM hold margin,
with hold repaired first and with fewer kinds of moves: it was taken back each time. It was taken back on r026 too,
whose placement met setup before the repair. The global route's repair then reached -0.585 ns (total -44.6 ns), the
detailed route -1.331 ns, and the ECO's repair was taken back again (-1.018 ns but a worse total).

Timing-driven placement (r028 to r033)
--------------------------------------

r028 turned on timing-driven placement at the top only. The flush cone closed (+0.624 ns behind the placement
repair, -0.125 ns at global route), but the global route overflowed::

    [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to 196% near (2433.6, 28.8) um
    [WARNING GRT-1285] 1603 nets must cross the edge of the area from (0.0, 1375.2) to (2433.6, 2160.0) um, but at
    these settings the router counts 1282 tracks across it

The placer had put 1,525 cells (the AHB registers, release logic and repair buffers) into the 40 um strips under the
south slices, which carry the corner pins' wires, the clock trunk's approach and the south pins' routes. The same
run without register spreading gave exactly the same result, so spreading was not the cause. r029 keeps both strips
free east of the corner pins with placement blockages ({40 0 810 40} and {2430 0 3240 40}), and the floorplan check
counts cells in them (it fails on r028's placement with 839 and 656 instances). Its global route had no overflow and
the crossing warning was gone.

The ECO of r029 stopped: a repair buffer on the core reset synchronizer's first stage fed both the second stage and
the next flop's scan input, and the first-stage rule of r026 took the buffer for a third load. The rule now follows
loads through repair buffers (commit 7bb20f7). A first stage that feeds a closed scan input needs no swap, and
sign-off's crossing check passed on r033 with this buffer in place.

Three more findings came from the checks, each fixed at its cause:

* r029: two registers of the release's output buffer lay outside the floorplan check's boxes (one 91 um west of the
  spine's box). A region for them made detailed placement fail (DPL-0036, run r030a), because a region keeps every
  other cell out of the spine's east end. They are moved into the boxes after global placement instead (r030).
* r030: timing-driven placement takes out buffers, and it took the five shift clock buffers on whose outputs the
  shift constraints define the group clocks. Sign-off's crossing check then stopped reading the shift constraints
  (STA-0374). These cells are now marked do-not-touch before placement (r031).
* r031, r032: a register 0.6 um inside the bay's box, and then one pulled into the band of the decoded-bit buffer's
  read registers, were legalized out of the box. Registers within two rows of a box's edge now move in as well, and
  the bay's box stops under that band (r033).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup behind placement repair
     - setup at global route
     - final setup, hold slow, hold fast (ns)
     - result
   * - r027
     - slice rows
     - -2.629
     - -0.585 (total -44.6)
     - -1.554, +0.237, +0.071
     - ECO repair taken back
   * - r028
     - timing-driven placement
     - +0.624
     - -0.125 (total -0.21)
     - not routed
     - global route overflow in the south-east strip
   * - r029
     - strips blocked, ECO loads through buffers
     - +0.794
     - +0.620
     - +0.201, +0.243, +0.073
     - two output registers outside their boxes
   * - r030
     - output registers moved into their boxes
     - +0.740
     - +0.278
     - +0.127, +0.240, +0.072
     - shift clock buffers lost
   * - r031
     - shift clock buffers kept
     - +0.732
     - -0.221 (total -0.45)
     - +0.208, +0.244, +0.073
     - one output register legalized out of its box
   * - r032
     - two-row margin in the boxes
     - +0.392
     - -0.056 (total -0.06)
     - +0.143, +0.248, +0.073
     - one output register legalized into the read band and out of its box
   * - r033
     - bay box under the read band
     - +0.677
     - -0.190 (total -0.87)
     - +0.211, +0.238, +0.069
     - flow, router and floorplan checks pass; crossings passes (sign-off, --only)

Each of r029 to r033 draws a new placement, and each closed setup and hold after the ECO with every router call
ending clean, so the top no longer depends on a lucky draw as r026 did. The placement repair is still taken back in
every one of them, which we have not explained.

The slice's capture recovery (clean run of 7ae3db3, r034, r035)
---------------------------------------------------------------

A clean ``make signoff`` of commit 7ae3db3, whose flow inputs are those of r033, rebuilt both levels and failed the
slice's sign-off in both workloads, 28 items passed and slack failed (an earlier clean run of 86f89b0, stopped after
its global route, had given r033's top netlist and global route exactly)::

    fail recovery/capture/slow_1p08V_125C: -0.13538 ns (at least 0), rst_n to
    u_record/u_sram/bist_addr_q[2]$_DFF_PN0_/RESET_B; 8 of 233 endpoints miss, by 1.068 ns in all

Capture bounds the slice's reset tree (3 ns from rst_n to every reset pin). The path ran through a chain of buf_16
load buffers with two buf_1 among them at 0.38 and 0.40 ns of slew. The placement stage repairs capture setup once,
on estimated wires, but the ECO timed only the functional constraints, which hold the reset tree still, and left the
slice as it was. r026's slice (r019's) had passed the same bound. We stopped the clean run during the top's sign-off.

The ECO now also reads the capture constraints, goes on when their setup slack is under its margin, and repairs
setup under them in each round (commit 9beeeb3). On the slice (r034) the flow's extraction read the miss at
-0.102 ns before the ECO and +0.08 ns after it; sign-off's slack check on r034 passed all 75 items, with hold
+0.046 ns. The slice's hold after the ECO is +0.267 ns slow and +0.055 ns fast.

The new slice gave the top a new netlist again. In r034, 36 registers of the output buffer that had been moved onto
one line two rows inside the spine's box were legalized back out of it (4 outside). Each register now moves as far
inside a four-row margin as it lay outside, so the moved registers keep their spread (commit 7a571d1).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup behind placement repair
     - setup at global route
     - final setup, hold slow, hold fast (ns)
     - result
   * - r034
     - slice ECO under capture; top redrawn
     - +0.868
     - +0.320
     - +0.228, +0.238, +0.072
     - four output registers legalized out of their box
   * - r035
     - registers moved in by reflection
     - +0.744
     - +0.315
     - +0.203, +0.245, +0.074
     - flow, router and floorplan checks pass; crossings passes (sign-off, --only); capture +0.203

Clean make signoff of commit 1f68c6d (r035) and the antenna fix (r036)
----------------------------------------------------------------------

``make signoff`` from a fresh clone of commit 1f68c6d rebuilt r035 exactly (the same top and slice DEF). The slice
passed the sign-off command in both workloads (29 items each; setup met with the latch paths at 0, hold +0.046 ns,
recovery in capture met). The top passed 29 items in each workload and failed one, the same in both::

    fail nets: 1 nets break an antenna rule: net1877 on Metal4 at u_slice1/test_mode (ratio 200.98, at most 200.00)

The test_mode net runs from the capture controller to the two west slices' pins, about 200 um of it on Metal4, and
sign-off counts that wire against the slice pin's gate of 0.2132 um2 from the slice's abstract, with the required
ratio left at 200 although two diodes of the flow's block antenna step sat beside the pin. The flow's own antenna
check reads the pin's gate as reached on Metal5 and found nothing, so the flow could not see the miss. The top's
other figures in that run: setup +0.210 ns, hold +0.062 ns, functional power 178.79 mW and shift 20.72 mW, IR 1.07%
at the worse rail.

The ECO now puts a buffer beside each slice's test_mode pin (commit b224f3a), so the long wire ends on a standard
cell's input next to the diodes and the slice pin's own wire is a few microns. Run r036 is r035 up to detailed
routing with that ECO: sign-off's antenna check passed (--only run), setup +0.204 ns, hold +0.245 ns slow and
+0.074 ns fast, routing clean, chain tables unchanged. r036 was then built by a clean ``make signoff``, recorded
below.

Clean make signoff of commit b224f3a (r036)
-------------------------------------------

``make signoff`` from a fresh clone of commit b224f3a rebuilt both levels to GDS (layout r036, 1 hour 46 minutes in
all) and gave SIGNOFF PASS for cn_slice (29 items) and ldpc_dec (30 items) in the functional and the shift workload.
The project's own checks passed (flat timing, clock insertion and skew at both corners, hold cells, shift edges, the
shift false paths, the scan flush and captures, the reset benches on the RTL and the routed netlists, memory BIST on
the routed netlists, and the floorplan checks of both levels), and so did the hand-off views with their check and the
IR maps. The excerpts are in runs/r036-signoff-excerpt.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - r026 (clean run of 7b86616)
     - r036 (clean run of b224f3a)
   * - slice start utilization
     - 62.038% (missed)
     - 61.7%
   * - top setup, hold (sign-off)
     - +0.183 ns, +0.053 ns
     - +0.222 ns, +0.060 ns
   * - slice hold (sign-off)
     - +0.064 ns
     - +0.046 ns
   * - power, functional and shift
     - 184.26 mW, 21.25 mW
     - 178.78 mW, 20.72 mW
   * - top IR, functional
     - 0.96% VDD, 1.11% VSS
     - 0.96% VDD, 1.07% VSS
   * - both levels at 1.25 times the load
     - 1.54% VDD, 1.77% VSS functional
     - 1.55% VDD, 1.71% VSS functional; 0.22% and 0.28% shift
   * - clock insertion and skew, slow and fast
     - 4.310 / 0.723 ns, 1.706 / 0.285 ns
     - 3.768 / 0.674 ns, 1.527 / 0.276 ns
   * - hold cells, slice and top
     - 0.22%, 1.31%
     - 0.32%, 0.84%

Not checked or still weak: the placement stage's setup repair is taken back in every run and we have not found why;
the top's layout still changes as a whole with every change of the slice's views, since the top is synthesized
against them, and it closed in each of the seven draws r029 to r035, which is no proof that the next one will;
the antenna miss showed that the flow's own antenna check and sign-off's read a block pin's gate differently, and
only the test_mode inputs were changed for it.
