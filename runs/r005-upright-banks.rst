r005: banks upright, scan fixes, slice signed off for both workloads
====================================================================

Commits f6f1d41 (RTL), 4b8253e (constraints) and 703905d (floorplan), ``make flow`` at 6 to 8 threads, then
``signoff run signoff/cn_slice.toml --record`` for the functional and the shift workload.

Cause and fix
-------------

Run r004 showed the top's global route overflowing across the near bank macros. The twelve bank macros now stand
upright (R90 and MXR90) in two rows of six, the even bank south and the odd bank north, in face-to-face pairs whose
130 um pin channels run straight into the spine. The decoded-bit buffer and descriptor queue sit at the spine's
south edge. Each row's height puts a Metal5 VDD stripe over the turned macros' VDD and VDDARRAY bars.

The netlist capture bench (design review R4) had found two faults, fixed in the RTL: the stagger ring ran two or
three tck edges after scan_en fell, giving a phase-dependent number of capture edges (9 flops of u_slice3 differed),
and the SRAMs took writes from the shifting port registers, so 9 read registers captured X. Each group clock now
passes a latch clock gate on scan_en, and every SRAM wrapper holds its macro idle while scan_en is high.

Flat timing across the levels showed the top's and the slice's test-mode bounds (scan_en in capture, the core reset)
in series; the 8 ns core period is now shared 5 ns top and 3 ns slice, the tester holds the resets in shift, and
the register loop's data pins between the host and core trees have no hold check in shift.

Figures
-------

.. list-table::
   :header-rows: 1

   * - top
     - r004 (stacked)
     - r005 (upright)
   * - placed WNS, ideal clocks
     - -0.015 ns (r003)
     - -3.517 ns (placement repair stopped early, target out of reach)
   * - setup / hold slow after tree and repair (placement parasitics)
     - +0.169 / +0.063 ns
     - +0.519 / +0.086 ns
   * - clock insertion at the top's registers, slow
     - 3.92 to 4.01 ns
     - 3.74 to 3.89 ns (skew 0.149 ns); slice registers 3.88 to 3.90 ns
   * - hold cells
     - 1,319 (18,569 um2)
     - 1,282 (17,903 um2)
   * - global route congestion (gcell edges)
     - 132,486
     - 61,035 (Metal2 17,809, Metal3 20,203, Metal4 10,177, TopMetal1 8,013)
   * - setup / hold slow at global route
     - -2.121 / -0.011 ns
     - -1.578 / -0.103 ns

The congestion now sits in the spine (y 810 to 1,370 um), which holds the rotators, scheduler, ingest, release and
the slice buses at about 80% utilization: the top's cell area (about 1.0 mm2 after repair, against the plan's
0.55 mm2 for 36,000 cells) does not fit beside 2.2 mm2 of SRAM. Lighter layer adjustments left 25,000 to 30,000.
The next pass must cut the top's area (the bank mask and port registers, about 2,700 flops, and bus buffering)
or move logic into the channels; detailed routing was not started.

Slice
-----

A first sign-off run of the slice in this state failed capture-mode slack: scan_en reached the scan enables in
5.15 ns against its 3 ns share, and rst_n missed recovery by 0.43 ns, because the layout flow repaired under the
functional constraints alone, which hold both still. The repair stage now repairs setup a second time under the
capture constraints (slice capture WNS from -2.179 ns to 0.000), and the slice was rebuilt and signed off again for
both workloads; the verdicts are in runs/r005-signoff-excerpt.txt.

Experiment r006
---------------

Routability-driven global placement at the top with lighter layer adjustments (Metal2 0.3, Metal3 0.25, the rest
0.1) left 28,706 congested edges (Metal2 7,929, Metal4 7,511, TopMetal1 7,446) and -1.624 ns setup at global route.
It was not kept: the overflow stays in the spine, and the lighter adjustments only move it to detailed routing.
