r007: lane write enables, 30 um slice channels, and where the top's congestion comes from
========================================================================================

Commits 27fb65a (RTL) and fe62e41 (floorplan), ``make flow`` at 6 to 8 threads, and a set of global-route
experiments on copies of the same state. The flow now takes about four minutes from synthesis to the top's global
route, so each idea below was judged at global route in a run of its own. Only the two commits were kept.

Changes kept
------------

The banks' port registers held a 64-bit write mask per macro, although the ingest only ever masks whole lanes and
the decoder writes every lane. Each macro now keeps one write enable per lane it holds (11 or 12), fanned out to
its bit-mask pins, and the 24 bits above the word in the last macro of each bank are tied off. The top lost 688
registers and 2,555 cells at synthesis (46,112 to 43,557 cells, 6,621 to 5,933 registers), and about 640 nets
fewer cross into the bank channels. The bench passes all ten runs and the netlist is EQUIVALENT to the RTL.

The channels between the north and south slices were 40 um wide, over the specification's 30 um. The slices are
now 1,045 um tall and the channels 30 um; the west and east pins keep one track each (133 tracks for 125 nets).
The slice routes clean at the new height (0 DRC, 0 antenna violations).

.. list-table::
   :header-rows: 1

   * - top, global route
     - r005 state (this machine)
     - lane enables, slices 1,040 um
     - lane enables, slices 1,045 um (kept)
   * - congested gcell edges
     - 63,536
     - 57,267
     - 71,712
   * - setup / hold, slow
     - -1.071 / -0.176 ns
     - -1.331 / -0.060 ns
     - -2.486 / -0.031 ns
   * - placed cell area
     - not measured
     - 830,616 um2 (flops 375,183, buffers 116,178, inverters 51,391)
     - not measured

The 5 um change of slice height moved the top's congestion from 57,267 to 71,712 edges with an unchanged netlist,
so a difference of that size between two runs says little; the experiments below are compared with the 71,712 of
the kept state unless they say otherwise.

Where the congestion is
-----------------------

Two causes account for most of it.

The descriptor queue and the decoded-bit buffer lie flat along the spine's south edge and together cover 1,568 of
its 1,600 um. Both block Metal1 to Metal4, so the even bank's three pin channels open into the spine only across
them on TopMetal1. The router reports 1,724 nets that must cross y = 885.6 um against 237 tracks.

The two rotators carry the rest. A run with both rotators replaced by a plain bank select (functionally wrong,
for measurement only) fell from 71,712 to 28,858 edges, and Metal2 use from 89% to 69%. Each rotator is a six-level
shifter on 60 lanes spread over the spine's 1,600 um, plus the copies of the wrapped lanes, so every level's wires
run across the spine. The worst setup path at global route is also a rotator path (u_sched/wr_rotation[5] through
the inverse rotator into a port register, -2.486 ns, with slews of 0.8 to 1.9 ns on detoured wires).

Experiments not kept
--------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - congested edges
     - why not kept
   * - r007a
     - descriptor queue inside the spine at mid-height (x 900 um), buffer unchanged
     - 86,145 (r005 RTL, slices 1,040 um)
     - the queue then splits the spine's centre, where the rotators cross
   * - r007b
     - as r007a, and the even row re-spaced so that the buffer leaves the centre channel open
     - 78,783 (r005 RTL, slices 1,040 um)
     - as r007a
   * - r007c
     - queue at the north edge in the west, buffer at the south edge in the east, each 60 um off the row, rows
       re-spaced so that each closes one channel
     - 80,202 (r005 RTL), 88,698 (lane enables), slices 1,040 um
     - the blocked channels' wires crowd the bands and the open channels
   * - r007d
     - queue at the north edge in the west, flush
     - 71,039
     - no gain
   * - r007e
     - queue upright at the west end of the odd row with a channel of its own
     - not routed
     - the turned 64x64 macro's supply pins get no via from the grid at any of five positions tried
   * - r007f
     - rotators split per slice side (one copy for the west slices, one for the east), each held in a
       200 x 440 um region next to its slices; queue and buffer stacked at the spine's centre
     - 141,575
     - the regions concentrate each rotator's wiring, and the stack blocks the centre
   * - r007g
     - as r007f with queue and buffer in their places
     - 182,252
     - as r007f; the split also costs 0.05 mm2 of cells, because each copy keeps the first levels whole
   * - r007g2
     - as r007g with the queue at the north edge in the west
     - 160,405
     - as r007f
   * - r007h
     - synthesis buffers removed before global placement
     - 66,919
     - worse slack (-2.864 ns), small gain
   * - r007i
     - lighter layer adjustments (Metal2 0.3, Metal3 0.25, the rest 0.1), then detailed routing
     - 32,012; 437,235 violations after the first pass of detailed routing
     - the router's violations grew, so the lighter settings only hide the overflow
   * - r007j
     - detailed routing of the kept state despite the overflow
     - 138,498 violations after the first pass, 117,820 before the second
     - not converging; stopped

None of the spine-edge or mid-spine places for the two flat macros leaves every pin channel open: the pair is
1,568 um long, the spine 1,600 um, and any 784 um stretch of either edge contains at least one channel's mouth.
The slices cannot give up height for them either, because the specification starts the slices at 62%
utilization (a slice of 908.78 um routes clean at 78% placed, but starts at about 71%).

Next
----

Two changes are open for the next pass. The first is an architecture question for the plan: the two flat macros
need room outside the spine, for example in gaps between the north and south slices, which the slice start
utilization rules out, or a different macro shape. The second is the rotator: the read rotation and the inverse
rotation run in cycles of the same parity, so one rotator cannot serve both as the pipeline stands; moving the
inverse rotation ahead of the capture register (edge 4 to 5 instead of 5 to 6) would make them alternate and halve
the rotator wiring, at the cost of a scheduler change that hands the write rotation over a cycle earlier.
