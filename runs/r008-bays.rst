r008: slices at the plan's start utilization, macros in the bays, the top routed
================================================================================

Commits 0f54471 (floorplan) and 28cbb9d (flow), ``make flow`` at 10 threads.

Cause and fix
-------------

Run r007 showed the descriptor queue and decoded-bit buffer closing the even bank's pin channels, with no place in
the spine that leaves every channel open. The slices had grown from the plan's 62% start utilization to about 52%
(1,045 um tall), which left only 30 um between the north and south slices. At 925 um a slice starts at 61.6% of
its rows and still routes clean, and a 270 um bay opens at each end of the spine. The queue sits in the west bay,
next to the descriptor port, and the buffer in the east bay, next to the output port, both pins down. The top's
core now spans the whole die, so rows and the power grid also fill the bays and the south strip; the grid stops at
the slices' outlines by itself.

.. list-table::
   :header-rows: 1

   * - top
     - r007 (kept state)
     - r008
   * - congested gcell edges at global route
     - 71,712, route overflows
     - 20,234 before the repair on the global route, 22,132 after; the route completes
   * - tightest area at global route
     - 2,525% of what detailed routing can fill
     - 146%
   * - detailed route
     - not converging (117,820 violations after one pass)
     - 0 violations after 211 s, 0 antenna faults
   * - setup / hold, slow, global route
     - -2.486 / -0.031 ns
     - -0.304 ns before repair, -0.461 / +0.198 ns after repair and antenna diodes
   * - setup / hold after extraction (slow, fast)
     - not routed
     - -0.841 / +0.231 ns slow, +2.121 / +0.066 ns fast
   * - clock insertion and skew at the top's registers, slow
     - 3.78 to 4.13 ns (global route)
     - 3.78 to 4.13 ns, skew 0.354 ns

A trial of the bays with the rows starting at x = 0 routed to two shorts: AHB output pins on the south edge at
x = 1,609.7 and 1,610.6 um met the via stack of the VSS strap at x = 1,610 um on the edge rail, and 350 nets broke
the antenna rule after routing. Pins on the south and north edges now keep 1 um clear of every upright strap,
antenna faults left after routing get diodes and a second routing pass, and the core starts at x = 0.24 um so
that the bays' rows keep the central region's sites (98.3% of the trial's wire lay off the tracks).

The worst setup paths after extraction run from out_ready into the output data registers: the port drives four
loads at 0.276 pF and a hold buffer of the smallest size, and the 50% input budget leaves 4 ns for them.

Timing ECO and the first sign-off run of the top
------------------------------------------------

The new stage 11_eco extracts the routed wires, repairs setup and hold on them, gives every port its own buffer
again, puts three delay cells ahead of each slice's scan input, strips the wires of every changed net and routes
them again. A first sign-off run of the top without the mutant step, on an earlier ECO, passed placement, antenna,
grid, equivalence (synthesized and RTL), parasitics, crossings (with the entries added to the configuration),
bench, gate-level simulation, coverage, power, routing and IR drop. It found:

* setup -0.081 ns at the slow corner on one path into a slice (the ECO now keeps 0.15 ns more setup margin);
* capture-mode setup and output budgets from rst_core_n (-1.81 ns to out_valid) and shift-mode hold at the
  slices' scan inputs (-1.56 ns slow, 12 endpoints): the delay cells above answer the second, the first is open;
* four ports with logic beside or without their buffer (scan_in[12], scan_in[18], scan_in[19], trst_n);
* LVS: the GDS merge turned the rotated and mirrored slices about their DEF location without moving them back
  into their outline, so three slices lay outside the die in the GDS. The merge now shifts each turned block
  until its LEF outline starts at its DEF location.

.. list-table::
   :header-rows: 1

   * - top after the ECO (flow's extraction)
     - slow
     - fast
   * - setup
     - +0.317 ns
     - +2.219 ns
   * - hold
     - +0.229 ns
     - +0.068 ns
   * - nets routed again, violations left
     - 2,788, 0
     - 
