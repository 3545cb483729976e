r009 and r010: test-mode timing, port gating, SRAM registers at their pins, scan_en tree
=======================================================================================

Run r009 started from the open items of r008's sign-off: capture-mode budgets from rst_core_n and shift hold at
u_slice3's scan inputs. Run r010 answers what r009's own sign-off run and the project's checks found. Both runs are
``make flow`` at a fixed thread count. The slice is byte for byte the same layout as in r008 in both runs (GDS,
abstract and Liberty views compared by checksum), so its two sign-off runs of r008 still stand.

Test-mode constraints
---------------------

In capture mode the reset synchronizers are bypassed, and the 5 ns that the slices' 3 ns share leaves of the core
period applied to the top's own registers and ports as well. Sign-off's slack step on the r008 layout with the
bound split (8 ns to the top's registers and handshakes, 5 ns only to the slices' rst_n pins) passed capture at
both corners. The same split for scan_en followed once the flat check showed that it applied the top's share to
the whole path into the slices (-5.56 ns, 11,103 endpoints). Shift hold at u_slice3's scan inputs (-0.084 ns fast)
got a fourth delay cell.

Global route and detailed routing
---------------------------------

The first r009 flow overflowed at global route (13,583 congested edges at the end): the tightest area, 207% of
what detailed routing can fill, lay at the decoded-bit buffer's pin edge in the east bay, which left 59 um between
its pins and the south slice. The buffer now keeps only its halo to the north slice (75 um below it); the route
then completed. A later attempt stopped in detailed routing with DRT-0073, a cell in the edge row under the AHB
pins with no pin access; one row under every pin range is now kept free of cells.

Setup after the ECO
-------------------

With the route complete, the ECO ended at -0.208 ns (slow, flow's extraction). The failing paths came in three
groups:

* u_banks/u_odd3/read_data[34]: the register lay 390 um from its SRAM pin along the band that holds the read
  registers (over 895 pairs: median 33 um, a tenth over 267 um, at most 677 um), and the read leaves 0.6 ns.
  Registers now move along the band to the level of their own pin after global placement (896 moved).
* out_valid and desc_ready from the reset synchronizer, through 23 buffers across the die: the ports were gated by
  the core reset combinationally. The ports now open from a register at each edge (RTL change, see below).
* the rotators into u_slice3, as before (L5).

Three trials of the ECO's repair settings (a higher area-for-slack weight, high effort, the last-gasp finish)
each ended at -0.170 ns, so the settings were not the limit.

RTL change
----------

llr_ready, desc_ready and out_valid (and the inputs behind them) are now gated by west_open and east_open,
registers that clear as the core reset asserts and open on the first clk_core edge after its synchronized
release. The bench passed 15 of 15 items, the reset bench on the RTL and on the routed netlists passed, and the
synthesized and routed netlists are EQUIVALENT to the RTL.

scan_en tree
------------

r009's layout met functional timing in the flow (+0.017 ns), but its sign-off run failed capture setup by 4.75 ns
at 3,706 of the top's scan enables. Functional mode holds scan_en low, so no repair had ever timed its tree, and
the fanout repair had left chains of the smallest buffers (7.8 ns to u_slice2's pin). The top's own sign-off cannot
see the part into the slices, because the slice's timing model has no check at scan_en. The flow now reads
constraints/ldpc_dec/flow_scan_enable.sdc after the functional constraints; it frees scan_en and bounds it as
capture mode does. In r010 the worst scan enable has 0.98 ns in hand and the slices' pins 0.57 ns (flow's
extraction).

The ECO now repairs setup in up to three rounds on the newly extracted wires, and gives each scan input port that
goes into a top flop a delay cell (the flat check had read -0.041 ns of shift hold at scan_in[12]).

Figures
-------

.. list-table::
   :header-rows: 1

   * - top
     - r009 (last flow)
     - r010
   * - congested gcell edges, first global route pass
     - 51,160
     - 42,998
   * - detailed route
     - 0 violations, 0 antenna faults
     - 0 violations, 0 antenna faults
   * - setup / hold after the ECO, slow (flow's extraction)
     - +0.017 / +0.228 ns
     - +0.031 / +0.235 ns (three rounds: -0.912, -0.008, +0.024, +0.031)
   * - setup / hold, fast
     - +2.263 / +0.068 ns
     - +2.082 / +0.069 ns
   * - sign-off setup, functional, slow
     - not read (run stopped, see below)
     - -0.109 ns, one endpoint (u_banks/pick_amount[5] to u_slice3/post_in_data[15])
   * - sign-off capture setup, slow
     - -4.75 ns, 3,706 endpoints (scan_en)
     - the same path as functional, -0.109 ns
   * - slew at SRAM data pins (sign-off, slow, limit 0.595 ns)
     - 0.678 ns, one pin
     - 0.723 and 0.616 ns, two pins
   * - static IR drop, functional workload (limit 1.0%)
     - 1.33% VDD, 1.67% VSS
     - 1.33% VDD, 1.68% VSS
   * - sign-off DRC of the top
     - not finished (run stopped)
     - clean, 0 violations (98 minutes)
   * - sign-off LVS of the top
     - pass
     - pass
   * - clock insertion, skew over both levels (checks)
     - 4.502 ns, 0.979 ns
     - 4.353 ns, 0.926 ns
   * - hold cells, top / slice
     - 1.21% / 0.18%
     - 1.18% / 0.18%
   * - shift-edge spacing
     - 23.9 ns
     - 24.1 ns
   * - flat timing
     - capture -2.56 ns (scan_en into the slices), shift hold -0.041 ns
     - capture -0.265 ns, 55 endpoints (rst_core_n into u_slice2's resets)
   * - scan flush, capture from four scan_en phases, reset bench (routed netlists)
     - pass
     - pass

r009's sign-off run was started on the first complete layout; constraint files were edited while it ran, and it
was stopped after LVS (12 of 12 passed) to leave memory to r010's two runs. Its exceptions step read two line
numbers from the edited capture constraints, so that item is not counted. The shift-workload run of r009 was
stopped early.

IR drop with the slices' power
------------------------------

r008's top IR run (0.81% VSS) counted the top's own cells alone. r009's counts each slice with the 20.4 mW of its
own run, 179 mW in all, and the drop rose to 1.33% VDD and 1.67% VSS against the top's 1.0% share. The worst
nodes lie in the 20 um strip between u_slice0 and the west bank column (20.1 mV) and at the west slices' pins
(19.3 mV): the west slices' current arrives through about eight Metal5 stripes next to the west bay, each carrying
up to 5 mA over the 93 um to the first TopMetal1 strap, and the strap under each tap carries 30 to 43 mA near
the edge. Trials on r009's sign-off layout, solving the grid alone with the shapes changed in memory (no routing
or DRC): the five VSS tap straps at 48 um gave 1.39%, every VSS strap at 24 um 1.52%, Metal5 stripes at 12 um
1.45%, taps moved out to x = 910 and 2,410 um 1.47%. No single change reaches 1.0%; the grid needs supply straps
along the slices' inner edges as well as wider tap straps.

Not done
--------

The rotator path into u_slice3 still binds functional setup; sign-off's extraction reads it 0.14 ns slower than the
flow's. The clock skew over both levels exceeds 0.8 ns because the top's tree ends about 0.3 ns later than the
slices' after routing (flow's report: top registers 3.86 to 4.35 ns, slice registers 3.93 to 3.96 ns, SRAM pins
0.45 ns ahead). Two SRAM data pins exceed the slew limit at sign-off while the flow's own extraction passes them.
