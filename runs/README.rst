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
   * - r011
     - a9f0745
     - cn_slice
     - GDS after the ECO; sign-off in both workloads
     - 0.000 (sign-off, latches borrow)
     - 0
     - met (sign-off)
     - none
     - 0 (sign-off DRC)
     - see record
   * - r011
     - a9f0745
     - ldpc_dec
     - GDS after three ECO rounds
     - -1.434 (extracted)
     - -221
     - +0.071 (fast)
     - none
     - not recorded
     - see record
   * - r012
     - 1c81bf4
     - cn_slice
     - GDS after the ECO; sign-off in both workloads (electrical failed)
     - 0.000 (sign-off)
     - 0
     - met (sign-off)
     - none
     - 0 (sign-off DRC)
     - see record
   * - r012
     - 1c81bf4
     - ldpc_dec
     - GDS after three ECO rounds
     - +0.203 (extracted)
     - 0
     - +0.063 (fast)
     - none
     - 0
     - see record
   * - r013
     - e34923f
     - cn_slice
     - GDS after the ECO; SIGNOFF PASS in both workloads
     - 0.000 (sign-off)
     - 0
     - +0.076 (fast, sign-off)
     - none
     - 0 (sign-off DRC)
     - 380,668 um2 cell area (sign-off)
   * - r013
     - e34923f
     - ldpc_dec
     - GDS after three ECO rounds; sign-off in both workloads
     - -0.533 (extracted); sign-off -0.864
     - -48.2 (extracted)
     - +0.065 (fast); sign-off shift output hold -1.308
     - none
     - 0; sign-off DRC 0
     - cell area 975,623 um2 by sign-off's figure (r010: 894,577)
   * - r014
     - e34923f + trial
     - ldpc_dec
     - ECO stopped: router violations, then shorts
     - -0.695 after detailed routing
     - -43
     - not judged
     - none
     - 3 left after three calls
     - see record
   * - r015
     - e34923f + trials
     - ldpc_dec
     - detailed placement failed (two trials)
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - see record
   * - r016
     - c1d3d54 (CI)
     - ldpc_dec
     - ECO stopped: router violations, then shorts
     - -0.584 (first ECO round, estimate)
     - -48.7
     - not judged
     - none
     - 7 left after three calls
     - see record
   * - r017a to r017c
     - c138554 + trials
     - ldpc_dec
     - detailed placement (timing judged there)
     - -3.82, -3.93, -3.47
     - -2,177, -1,677, -2,176
     - not judged
     - not routed
     - not routed
     - see record
   * - grid A to C, S
     - b18caeb + trials
     - ldpc_dec
     - power grid alone, solved with r013's cells and power
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - see record (B: 0.93% VDD, 1.08% VSS)
   * - grid B
     - b18caeb
     - ldpc_dec
     - global route
     - -0.618
     - -21.4
     - +0.063 (fast)
     - 44,400 (r013: 44,890)
     - not routed
     - see record
   * - r018a to r018o
     - 070c46a to 4441ad3 + trials
     - ldpc_dec
     - global route (timing judged there)
     - -16.49 to +0.075 (r018l: +0.075)
     - -3,809 to 0 (r018l: 0)
     - r018l: +0.072 slow, -0.022 fast
     - r018l: 177% at worst, 54 gcell edges short
     - not routed
     - see record
   * - r019
     - r018l's configuration
     - ldpc_dec
     - routed, ECO in one router call
     - +0.293
     - 0
     - +0.227 slow, +0.067 fast
     - none
     - 0
     - flat check: 5 scan inputs into the slices at -0.872; skew 1.010 ns
   * - r019
     - r018l's configuration
     - cn_slice
     - routed (rows one site in)
     - -0.000 (latches borrow)
     - 0
     - +0.241 slow, +0.069 fast
     - none
     - 0
     - sign-off: SIGNOFF PASS in both workloads
   * - r020
     - r019 + slices' scan pins at the side channels
     - ldpc_dec
     - global route, stopped in detailed routing
     - -1.651
     - -40.3
     - +0.177 slow, +0.035 fast
     - 168% at worst, 36 gcell edges short
     - not routed
     - see record
   * - r021
     - df4aba5
     - ldpc_dec
     - routed, ECO in one router call
     - +0.332
     - 0
     - +0.237 slow, +0.071 fast
     - none
     - 0
     - own checks: skew 0.715 ns, flat timing met; four-state reset bench failed on the RTL
   * - r022
     - 15a8baf
     - ldpc_dec
     - routed, ECO in one router call
     - -1.121 (final extraction)
     - -214 (ECO's estimate)
     - +0.232 slow, +0.068 fast
     - none
     - 0
     - see record
   * - r023
     - 74efd3c + 98e0a4c
     - ldpc_dec
     - routed, ECO in one router call
     - +0.204
     - 0
     - +0.227 slow, +0.067 fast
     - none
     - 0
     - sign-off's netlist reader stopped on a name shared by a cell and a net
   * - r024
     - f4614e1
     - ldpc_dec
     - routed, ECO in one router call; sign-off run
     - +0.204
     - 0
     - +0.227 slow, +0.067 fast
     - none
     - 0
     - own checks pass but the slice's start utilization; see record
   * - r025
     - 37b1d7b
     - ldpc_dec
     - global route overflowed, no detailed routing
     - -0.250
     - -0.330
     - -0.108 slow, -0.162 fast
     - 174% at worst, 78 gcell edges short
     - not routed
     - see record
   * - r026
     - e7cb615
     - ldpc_dec
     - routed, ECO in one router call; crossings passes (--only run)
     - +0.211
     - 0
     - +0.227 slow, +0.067 fast
     - none
     - 0
     - r024 with the first-stage swap in the ECO; see record
   * - r026
     - c5a5f3d
     - both
     - clean make signoff: SIGNOFF PASS at both levels in both workloads, own checks pass, IR maps stopped
     - +0.183 (sign-off)
     - 0
     - +0.053 (sign-off)
     - none
     - 0
     - same GDS as the run above (top 5534ec67, slice 692ded8f); top cell area 1,044,520 um2 in sign-off
   * - r026
     - 7b86616
     - both
     - clean make signoff: SIGNOFF PASS at both levels in both workloads, own checks and IR maps pass, slice
       floorplan check fails (start utilization)
     - +0.183 (sign-off)
     - 0
     - +0.053 (sign-off)
     - none
     - 0
     - same GDS again; the target fails on the listed start utilization alone
   * - r027
     - 5632ba4
     - cn_slice
     - routed, ECO unchanged; start utilization 61.7%
     - 0.000 (latch paths)
     - 0
     - +0.229 slow, +0.042 fast
     - none
     - 0
     - sign macros 0.84 um lower; see r027-relayout.rst
   * - r027
     - 5632ba4
     - ldpc_dec
     - routed, ECO repair taken back
     - -1.554
     - -504
     - +0.237 slow, +0.071 fast
     - none at global route (158% at worst)
     - 0
     - new netlist from the slice's new view; see record
   * - r028
     - 5632ba4 + timing-driven placement
     - ldpc_dec
     - global route overflowed, no detailed routing
     - -0.125
     - -0.21
     - +0.025 slow, -0.008 fast
     - 196% at worst, 514 gcell edges short
     - not routed
     - 1,525 cells in the strips under the south slices
   * - r029
     - 7bb20f7 + strip blockages
     - ldpc_dec
     - routed, ECO clean; floorplan check failed
     - +0.201
     - 0
     - +0.243 slow, +0.073 fast
     - none
     - 0
     - two output buffer registers outside their boxes
   * - r030a
     - r029 + region for the output buffer
     - ldpc_dec
     - detailed placement failed (DPL-0036)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - the region kept other cells out of the spine's east end
   * - r030
     - 2508359
     - ldpc_dec
     - routed, ECO clean; flow checks pass
     - +0.127
     - 0
     - +0.240 slow, +0.072 fast
     - none (133% at worst)
     - 0
     - shift clock buffers taken out by placement
   * - r031
     - 2508359 + kept cells
     - ldpc_dec
     - routed, ECO clean; floorplan check failed
     - +0.208
     - 0
     - +0.244 slow, +0.073 fast
     - none
     - 0
     - one output register legalized out of its box
   * - r032
     - r031 + two-row margin
     - ldpc_dec
     - routed, ECO clean; floorplan check failed
     - +0.143
     - 0
     - +0.248 slow, +0.073 fast
     - none
     - 0
     - one output register legalized out of its box
   * - r033
     - 86f89b0
     - ldpc_dec
     - routed, ECO clean; flow checks pass; crossings passes (--only run)
     - +0.211
     - 0
     - +0.238 slow, +0.069 fast
     - none
     - 0
     - top design area 5,861,243 um2 with macros and slices
   * - r033
     - 7ae3db3
     - both
     - clean make signoff: same layout as r033; slice SIGNOFF FAIL on capture recovery, stopped in the top's sign-off
     - -0.135 (slice, capture recovery)
     - -1.068
     - +0.037 (slice)
     - none
     - 0
     - see r027-relayout.rst
   * - r034
     - 9beeeb3 without 7a571d1
     - both
     - routed, ECO clean; top floorplan check failed
     - +0.228 (top), slice latch paths 0.000
     - 0
     - +0.238 slow, +0.072 fast (top)
     - none
     - 0
     - slice recovery +0.08 ns in the flow; four output registers outside their box
   * - r035
     - 1f68c6d
     - ldpc_dec
     - routed, ECO clean; flow checks pass; crossings passes (--only run)
     - +0.203
     - 0
     - +0.245 slow, +0.074 fast
     - none
     - 0
     - slice as r034; its sign-off slack check passes (75 items)
   * - r035
     - 1f68c6d
     - both
     - clean make signoff: SIGNOFF PASS for cn_slice in both workloads, FAIL for ldpc_dec on antenna alone (29 items passed in each workload); own checks, hand-off views and IR maps pass
     - +0.210 (sign-off)
     - 0
     - +0.062 (sign-off)
     - none
     - 0
     - same DEF as r035 at both levels; see r027-relayout.rst
   * - r036
     - b224f3a
     - ldpc_dec
     - routed, ECO clean; sign-off antenna passes (--only run)
     - +0.204
     - 0
     - +0.245 slow, +0.074 fast
     - none
     - 0
     - r035 with a buffer beside each slice's test_mode pin
   * - r036
     - b224f3a
     - both
     - clean make signoff: SIGNOFF PASS at both levels in both workloads, own checks, hand-off views and IR maps pass
     - +0.222 (sign-off)
     - 0
     - +0.060 (sign-off)
     - none
     - 0
     - same layout as r036 above; see r027-relayout.rst
   * - gate
     - af968ff
     - cn_slice
     - routed, ECO, finish; make ci-layout passes with the routed-level gate, every scratch fault fails it
     - -0.000 (latch paths)
     - 0
     - +0.267 slow, +0.073 fast
     - none
     - 0 after detailed routing and after the ECO
     - see routed-gate.rst
   * - gate
     - af968ff
     - ldpc_dec
     - routed, ECO, finish; make ci-layout passes with the routed-level gate, every scratch fault fails it
     - +0.236
     - 0
     - +0.232 slow, +0.068 fast
     - none
     - 0 after detailed routing and after the ECO
     - see routed-gate.rst
   * - r037
     - 0addac9
     - ldpc_dec
     - routed, ECO clean (corrected medium-code ROM alone)
     - +0.236
     - 0
     - +0.232 slow, +0.068 fast
     - none
     - 0
     - slice as r036; see r037-fault-fixes.rst
   * - r038
     - 7bf88c6
     - ldpc_dec
     - routed, ECO clean with every RTL fix; after the ECO's delay-cell rule and the check's box union, both
       floorplan checks and the routed gate pass
     - +0.204
     - 0
     - +0.239 slow, +0.072 fast
     - none
     - 0
     - 5,900,581 um2 design area; see r037-fault-fixes.rst
   * - r038
     - 8c69b26
     - both
     - clean make signoff stopped during the top's DRC: SIGNOFF PASS for cn_slice in both workloads; the top failed
       electrical in every mode on one pin (rebuffer2431/X 301.7 fF against 300 fF)
     - +0.204
     - 0
     - +0.072
     - none
     - 0
     - same layout as r038 above (final.def identical); see r037-fault-fixes.rst
   * - r039
     - 06c86b1
     - ldpc_dec
     - routed, ECO clean with a 10% capacitance margin in the ECO's design repair
     - +0.209
     - 0
     - +0.239 slow, +0.072 fast
     - none
     - 0
     - 5,900,572 um2 design area; see r037-fault-fixes.rst
   * - r039
     - c444a7c
     - both
     - clean make signoff: SIGNOFF PASS at both levels in both workloads; own checks, hand-off views and IR maps pass
       but the clock check (skew 0.803 ns at the slow corner against 0.8 ns)
     - +0.140 (sign-off)
     - 0
     - +0.072 (sign-off)
     - none
     - 0
     - same layout as r039 above; see r037-fault-fixes.rst and r039-signoff-excerpt.txt
   * - r040
     - db0ab44
     - ldpc_dec
     - routed, ECO clean with the slices' clock cells sized together; clock check 0.783 ns skew at the slow corner
     - +0.206
     - 0
     - +0.239 slow, +0.072 fast
     - none
     - 0
     - r039's routed database; see r037-fault-fixes.rst
   * - r040
     - 7c84b65
     - both
     - clean make signoff: SIGNOFF PASS at both levels in both workloads; every own check, the hand-off views and the
       IR maps pass (skew 0.783 ns at the slow corner)
     - +0.203 (sign-off)
     - 0
     - +0.072 (sign-off)
     - none
     - 0
     - same layout as r040 above, rebuilt from a fresh clone; see r037-fault-fixes.rst and r040-signoff-excerpt.txt

r002 is a clean build by ``make ci`` from a fresh clone after the ingest and release were replaced (top 45,737
cells); the slice is unchanged from r001. It took about 17 minutes on a machine shared with other runs, and every
step passed: model tests, lint, the sign-off function checks at both levels (bench 15 of 15 items at the top),
synthesis, equivalence of both levels (the top proved EQUIVALENT with the resets named), placement, the floorplan
check (33 and 101 items) with its deliberate failure, and the early sign-off checks of both placed levels.

runs/signoff.csv holds the figures that the sign-off command writes with --record.

Records: r001-first-placement.rst, r003-placement-repair.rst, r004-first-full-pass.rst, r005-upright-banks.rst
(with r006), r007-spine-congestion.rst (with the experiments r007a to r007j), r008-bays.rst,
r009-test-modes-and-ports.rst (with r009a to r009c and r010), r011-bench-speed-and-relayout.rst (r011 to r017),
grid-redesign.rst (grid A to C and S), r018-closure-trials.rst (r018a to r018o), r019-closure.rst (r019 to r025),
r026-release.rst (r026 and the clean sign-off runs), r027-relayout.rst (r027 to r035 and the clean sign-off run),
routed-gate.rst (CI's gate on the routed levels and its trials on deliberate faults), r037-fault-fixes.rst (r037 to
r040 and the clean sign-off runs of r038, r039 and r040).
Sign-off excerpts: r005-signoff-excerpt.txt, r008-signoff-excerpt.txt, r010-signoff-excerpt.txt,
r013-signoff-excerpt.txt, r024-signoff-excerpt.txt, r026-signoff-excerpt.txt, r036-signoff-excerpt.txt,
r039-signoff-excerpt.txt, r040-signoff-excerpt.txt.
