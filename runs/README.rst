Runs
====

Every run of the flow, newest last. Slack is setup at the slow corner with the 5% derates and 3% uncertainty of the
functional constraints; before the clock tree the clocks are ideal. Area is placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
   * - r001
     - 4fe64b7
     - cn_slice
     - detailed placement
     - -0.956
     - -117.6
     - not judged
     - 0.099 (placement)
     - not routed
     - 581,073 um2 design area, 70% of rows
   * - r001
     - 4fe64b7
     - ldpc_dec
     - detailed placement
     - -1.868
     - -302.9
     - -0.696 (ideal clocks)
     - 0.099 (placement)
     - not routed
     - 6,254,543 um2 design area with macros and slices

   * - r002
     - 99adb2f
     - cn_slice
     - detailed placement
     - -0.956
     - -117.6
     - not judged
     - 0.099 (placement)
     - not routed
     - 581,073 um2 design area, 70% of rows
   * - r002
     - 99adb2f
     - ldpc_dec
     - detailed placement
     - -1.944
     - -291.7
     - not judged
     - 0.099 (placement)
     - not routed
     - 6,276,156 um2 design area with macros and slices

   * - r003
     - f7fbd87
     - cn_slice
     - detailed placement with setup repair
     - 0.000
     - 0.000
     - not judged
     - 0.098 (placement)
     - not routed
     - 578,777 um2 design area, 69% of rows
   * - r003
     - f7fbd87
     - ldpc_dec
     - detailed placement with setup repair
     - -0.015
     - -0.015
     - not judged
     - 0.096 (placement)
     - not routed
     - 6,413,652 um2 design area with macros and slices, 76.5% of rows
   * - r004
     - 0c3f0de
     - cn_slice
     - GDS and sign-off
     - 0.000
     - 0.000
     - +0.057 (fast, sign-off)
     - none
     - 0
     - 379,470 um2 cells
   * - r004
     - 0c3f0de
     - ldpc_dec
     - global route (overflow)
     - -2.121 (global route)
     - -69.7
     - -0.011
     - 132,486 edges
     - not routed
     - about 0.95 mm2 cells
   * - r005
     - 703905d
     - cn_slice
     - GDS and sign-off, both workloads
     - 0.000
     - 0.000
     - +0.035 (fast, flow)
     - none
     - 0
     - see excerpt
   * - r005
     - 703905d
     - ldpc_dec
     - global route (overflow)
     - -1.578 (global route)
     - -58.7
     - -0.103
     - 61,035 edges
     - not routed
     - 6,254,596 um2 design area with macros and slices
   * - r006
     - experiment
     - ldpc_dec
     - global route (overflow)
     - -1.624 (global route)
     - -144.1
     - -0.118
     - 28,706 edges
     - not routed
     - not kept
   * - r007
     - fe62e41
     - cn_slice
     - GDS (1,045 um tall)
     - 0.000
     - 0.000
     - +0.037 (fast, flow)
     - none
     - 0
     - 58.5% of the rows placed
   * - r007
     - fe62e41
     - ldpc_dec
     - global route (overflow)
     - -2.486 (global route)
     - -88.8
     - -0.031
     - 71,712 edges
     - not routed
     - 830,616 um2 of cells (slices 1,040 um, same netlist)
   * - r007a to r007j
     - experiments
     - ldpc_dec
     - global route, two detailed routes stopped
     - see record
     - see record
     - see record
     - 28,858 to 182,252 edges
     - 117,820 and 437,235 violations
     - not kept
   * - r008
     - 921cb5b
     - cn_slice
     - GDS and sign-off, functional workload (925 um tall)
     - 0.000
     - 0.000
     - +0.037 (fast, flow)
     - none
     - 0
     - 61.6% of the rows at the floorplan, 69.9% placed
   * - r008
     - 921cb5b
     - ldpc_dec
     - GDS after the timing ECO
     - +0.317 (extracted)
     - 0.000
     - +0.068 (fast)
     - none (22,132 edges at global route, route completes)
     - 0, 0 antenna faults
     - see record
   * - r009a
     - ceef798
     - ldpc_dec
     - global route (overflow)
     - not recorded
     - not recorded
     - not recorded
     - 13,583 edges, 207% at the buffer's pins
     - not routed
     - same floorplan as r008
   * - r009b
     - ceef798, buffer moved
     - ldpc_dec
     - GDS after the timing ECO
     - -0.208 (extracted)
     - -3.662
     - +0.065 (fast)
     - none
     - 0
     - see record
   * - r009c
     - 7caa147, registers at the SRAM pins
     - ldpc_dec
     - detailed routing stopped (DRT-0073)
     - -0.305 (global route)
     - -1.060
     - +0.214 (slow)
     - none
     - no pin access for one cell
     - see record
   * - r009
     - 78d2bcc
     - ldpc_dec
     - GDS after the timing ECO; sign-off run stopped after LVS
     - +0.017 (extracted); sign-off capture -4.748 (scan_en)
     - 0.000
     - +0.068 (fast)
     - none (51,160 edges at the first pass)
     - 0, 0 antenna faults
     - see record
   * - r010
     - 4d50414
     - ldpc_dec
     - GDS after three ECO rounds; sign-off in both workloads
     - +0.031 (extracted); sign-off -0.109
     - 0.000 (extracted)
     - +0.069 (fast)
     - none (42,998 edges at the first pass)
     - 0, 0 antenna faults
     - see record

r002 is a clean build by ``make ci`` from a fresh clone after the ingest and release were replaced (top 45,737
cells); the slice is unchanged from r001. It took about 17 minutes on a machine shared with other runs, and every
step passed: model tests, lint, the sign-off function checks at both levels (bench 15 of 15 items at the top),
synthesis, equivalence of both levels (the top proved EQUIVALENT with the resets named), placement, the floorplan
check (33 and 101 items) with its deliberate failure, and the early sign-off checks of both placed levels.

runs/signoff.csv holds the figures that the sign-off command writes with --record.

Records: r001-first-placement.rst, r003-placement-repair.rst, r004-first-full-pass.rst, r005-upright-banks.rst
(with r006), r007-spine-congestion.rst (with the experiments r007a to r007j), r008-bays.rst,
r009-test-modes-and-ports.rst (with r009a to r009c and r010).
