Top grid: straps beside the slices, taps at their ends
======================================================

Layout r013's top signed off its static drop at 1.33% (VDD) and 1.66% (VSS) in the functional workload, against the
top's 1.2%. The worst nodes were the north slices. A slice's Metal5 power pins sit on its inner edge, and a bank
stands 16 to 20 um further in along most of it, where the grid's stripes stop. There the grid's channel repair drew
only a 2 to 4 um TopMetal1 strap that ended with the bank, so each slice drew its 16.9 mA mostly through the four or
five pins per net that face the spine or the bay: 45 um (VDD) or 95 um (VSS) of 6 um Metal5 to the first TopMetal1
strap of the net, then across the spine to taps up to 500 um away. Four earlier trials that only widened these
paths or moved the taps did not reach the limit.

The new grid feeds each slice from its own corner. A TopMetal1 strap of each net runs the die's full height beside
the slices (west: VSS 811.64 to 826 um, VDD 827.64 to 844 um; east: VDD 2,384 to 2,400.36 um, VSS 2,414 to
2,428.36 um), every slice power pin gets a Metal5 stub across the strap of its net with a TopVia1 array, and each
strap has a tap on both ends. The fifth tap of each net stays in the middle of the central region. The grid builder
would not place straps in the channel itself: its channel repair failed (PDN-0179) or dropped them, so the straps
are drawn after it by flow/supply_straps.tcl, which pdn.tcl sources when a level's settings list supply_straps.
The slice lists none, and its 2_pdn.odb kept the same sha256 (35198425...).

Method
------

Each variant's grid was built alone (pdn.tcl at four threads, about 10 s) and solved by OpenROAD's
analyze_power_grid with layout r013's placed cells and sign-off's per-instance power of r013's functional run
(98.8 mW), and 20.29 mW on each slice, the kit's layer resistances, and the taps joined into one source pin per net as
sign-off does. The script (not committed: it reads the r013 sign-off folder) took about 2 minutes for both nets.
Solving r013's own grid that way gave sign-off's figures exactly, 1.33% and 1.66%; with each tap as a pin of its
own the same solver read 1.79% and 2.25%.

Variants
--------

.. list-table::
   :header-rows: 1

   * - variant
     - grid
     - taps
     - VDD
     - VSS
     - worst slice (VDD, VSS)
   * - r013
     - as signed off
     - r013's, between the straps
     - 1.33%
     - 1.66%
     - 16.0 mV, 19.9 mV
   * - A
     - channel straps as grid rows
     - at the straps' ends
     - not built
     - not built
     - PDN-0179
   * - S
     - straps beside the slices
     - r013's
     - 1.09%
     - 1.48%
     - 13.1 mV, 17.0 mV
   * - B (chosen)
     - straps beside the slices
     - strap ends, VDD middle south, VSS middle north
     - 0.93%
     - 1.08%
     - 4.9 mV, 3.8 mV
   * - C
     - straps beside the slices
     - strap ends, VDD middle north, VSS middle south
     - 0.98%
     - 1.06%
     - 5.2 mV, 3.6 mV

The hand estimate for B was about 2 mV from a corner tap to its slice (0.06 ohm of strap to the first pin, stubs of
0.3 to 0.8 ohm and 24 or 25 of them in parallel); the solver gave 2.6 to 4.9 mV, since each corner tap also carries
part of the central region (about 30 mA a corner tap, 11 to 20 mA at the middle ones). The central region now sets
the drop: VDD at (1,665, 1,894) um and VSS at (1,560, 416) um, in the bank channels farthest from the middle tap of
the net. Variant S shows that the straps alone do not help: the taps have to stand on them.

Global route with grid B
------------------------

``make flow-ldpc_dec-9_route_global FLOW_THREADS=4`` redid the top's stages 1 to 9 in 285 s (route 127 s). Against
r013 at the same stage:

.. list-table::
   :header-rows: 1

   * - figure
     - r013
     - grid B
   * - overflow, all layers
     - 44,890
     - 44,400
   * - overflow on TopMetal1
     - 1,368
     - 1,602
   * - TopMetal1 resource
     - 49,834
     - 48,123
   * - gcell edges short of free tracks
     - 79
     - 90
   * - tightest area
     - 170% at (2,462, 1,037) um
     - 173% at (2,462, 1,037) um
   * - setup, slow (WNS, TNS)
     - -0.681 ns, -21.9 ns
     - -0.618 ns, -21.4 ns
   * - hold, slow and fast
     - +0.127 ns, +0.059 ns
     - +0.180 ns, +0.063 ns

The straps take 1,711 TopMetal1 gcell tracks. Congestion in the west channel (x 800 to 860 um) fell (915 to 720 in
the congestion report), and rose in the east one (x 2,370 to 2,440 um, 1,363 to 1,614), next to the east bay's
tightest area, which was already the worst spot on r013. The clock trunk at x 812 um runs on Metal4 and Metal5 and
is not blocked by the straps. The router's message on the 90 short edges is now that the die is unlikely to close,
against 79 edges and likely to close on r013, so detailed routing has to show whether the east bay still routes.

check_power_grid at the end of the grid stage finds every shape of both nets connected. The straps keep 1.64 um
(TopMetal1's spacing) from the slices' edge and from the other net, and the via arrays use the grid's own cut, space
and enclosure (0.42 um). No DRC deck ran on them.

Not run
-------

Detailed routing, the ECO, GDS and sign-off's ir on a routed layout with grid B were not run, so no sign-off figure
exists for the new grid, and the shift workload was not solved for it (r013: 0.18% and 0.27%). The solved figures
use r013's cells and power, not the new placement's. Sign-off joins all of a slice's pins into one node, so the fall
along a strap beside a slice fed from one end (up to about 10 mV if the slice drew its current evenly along its edge
and its own grid carried none of it) is judged at neither level. The make rules of the grid stage do not list
flow/supply_straps.tcl among its inputs, so a change to that script alone does not rebuild the stage.
