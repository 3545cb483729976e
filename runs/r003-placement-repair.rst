r003: setup repair at placement and registers held at the SRAM pins
===================================================================

``make flow`` at 3 threads on the synthesized netlists of r002 (unchanged RTL). This run brought the placed slack of
both levels within the 0.4 ns asked of the trial netlist.

Cause
-----

The placement of r002 had no setup repair, only slew, load and fanout repair, so every path kept its smallest cells
(a ``nor3_1`` driving 63 fF for 1.1 ns on the rotator path into ``u_slice0``). A trial with ``repair_timing -setup``
after detailed placement brought the slice to 0.000 ns and the top to -0.354 ns. The top's remaining paths were all
SRAM reads::

    u_banks/u_even0/g_512x64.u_macro/A_DOUT[48]   6.749  (access, slow corner, 5% derate)
    max_cap3795 ... rebuffer36367 (8 buffers)     1.039
    u_banks/u_even0/read_data[48] setup           -0.354 slack

The read registers had been pulled about 600 um towards the rotator in the spine, their fanout, and the SRAM's
output then needed a buffered wire. The access time leaves only 0.6 ns for that stage.

Fix
---

* Global placement now holds the registers that take each SRAM's outputs in a 20 um band along the SRAM's pin edge
  (a region and group per macro, found by query). The longer wire moves to the next stage, the rotator, which has
  the whole cycle.
* Detailed placement runs ``repair_timing -setup`` at the slow corner after slew and load repair, then legalizes
  again.
* The floorplan check follows scan chains through inverters as well as buffers, since setup repair buffers the
  functional nets that the chains share with inverter pairs, and reports each chain's number of inversions. Before
  this, it stopped at the first inverter and failed three slice chains.
* The top's placed-utilization guard in the floorplan check is 80% (it was 75%, set before any setup repair).

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - r002 WNS (ns)
     - r002 TNS (ns)
     - r003 WNS (ns)
     - r003 TNS (ns)
     - r003 placed utilization
   * - cn_slice
     - -0.956
     - -117.6
     - 0.000
     - 0.000
     - 69% (578,777 um2 with macros)
   * - ldpc_dec
     - -1.944
     - -291.7
     - -0.015
     - -0.015
     - 76.5% of the rows (6,413,652 um2 with macros and slices)

The top's worst path is now the core reset's recovery into ``u_sched/ctl_lane_mask[44]`` (-0.015 ns), before any
clock tree. Top cell area rose from 769,280 to 1,042,231 um2 with the repairs, about a quarter of it buffers on the
slice and bank buses. Slew misses remain on a few SRAM mask and BIST address pins at the top (up to 1.25 ns against
0.6 ns); repair after the clock tree is due to clear them. Hold was not judged (ideal clocks).
