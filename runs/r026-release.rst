r026: the first stages swapped in the ECO, and the clean sign-off run
=====================================================================

r026 is layout r024 with one change in the layout ECO (commit e7cb615). Both levels' stages up to detailed routing
are those of r024, and the slice is unchanged (its GDS hash 692ded8f... as in r019 and r024).

The crossing miss
-----------------

Sign-off's crossing check on r024 failed in both workloads, on the host reset synchronizer::

    fail reset/hresetn: hresetn to u_clock.u_reset_hclk.stage1: stage 1 of 2 (u_clock.u_reset_hclk.stage1) must feed
    one flip-flop of its own clock and nothing else, and feeds scan_lockup_0, u_clock.u_reset_hclk.stage2

The stitch orders each group's flops along a curve over the die. On scan_in[19] it put the synchronizer's second
stage just ahead of its first stage, at the end of the chain's host-tree part, so the first stage drove the lockup
latch into the core tree. A following flop's scan input would have been harmless, since the crossing check holds
scan_en low and the scan multiplexer then closes it; a latch's data pin has no such gate. r025 moved the flop in the
stitch, before detailed placement, and the top's global route overflowed.

The ECO now looks, after its first repair, for every first stage (the stitch's own name pattern) whose output has a
load other than its second stage and other than a flop's scan input. Where the second stage is the flop just ahead
on the chain, the two trade places: the first stage takes the chain's net, the second stage's scan input takes the
first stage's output, and the latch moves to the second stage's output. Otherwise the ECO stops with an error. On
the slice nothing is found (its reset synchronizer's first stage feeds the next flop's scan input only), and the
slice's ECO leaves its layout as it was.

The swap adds no cell and changed three nets; the ECO routed 6,443 nets again against r024's 6,440, and closed its
routing in one router call in both rounds:

.. list-table::
   :header-rows: 1

   * - flow's final extraction
     - r024
     - r026
   * - setup, slow corner
     - +0.204 ns
     - +0.211 ns
   * - hold, slow and fast corners
     - +0.227 ns, +0.067 ns
     - +0.227 ns, +0.067 ns
   * - ECO run time
     - 245 s
     - 374 s

``signoff run signoff/ldpc_dec.toml --only crossings`` on r026 passed 15 of 16 items; the 16th was the pending
row, which had nothing left to cover and was removed. The project's checks on r026 (make -k checks scan-shift
CHECK_INPUTS=routed SCAN_STAGE=final) all passed: flat timing met with hold +0.067 ns (fast), clock insertion
4.310 ns and skew 0.723 ns (slow), hold cells 0.22% and 1.31%, shift edges 24.332 ns apart, 120 shift false paths
proved, the scan flush through every chain, and the document's chain tables equal to the chain file. The clock
check now runs at both corners (commit a46701d): at the fast corner, insertion 1.706 ns and skew 0.285 ns.

Clean make signoff of commit c5a5f3d
------------------------------------

``make signoff`` ran from a fresh clone of commit c5a5f3d with an empty build folder. It rebuilt both levels to GDS
(the same GDS as r026 above at both levels: top 5534ec67..., slice 692ded8f...), ran the sign-off command for each
level in the functional and the shift workload (the two workloads side by side, the slice first), then the own
checks, the hand-off views and the IR maps. Synthesis and layout of both levels took about 19 minutes, the slice's pair
of sign-off runs about 20 and the top's about 60, the whole target 1 hour 54 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - cn_slice, functional workload
     - SIGNOFF PASS, 29 passed
   * - cn_slice, shift workload
     - SIGNOFF PASS, 29 passed
   * - ldpc_dec, functional workload
     - SIGNOFF PASS, 30 passed (crossings and levels among them)
   * - ldpc_dec, shift workload
     - SIGNOFF PASS, 30 passed
   * - own checks (flat timing, clock, hold cells, shift edges, shift false paths, scan flush and capture, reset
       benches, BIST on the routed netlists)
     - all pass
   * - make handoff (views and their check)
     - pass
   * - make ir-maps
     - failed: no run name (build/signoff names none)

Top figures of the sign-off runs, against r024's:

.. list-table::
   :header-rows: 1

   * - figure
     - r024
     - r026
   * - worst setup slack, every mode and corner
     - +0.168 ns
     - +0.183 ns
   * - worst hold slack
     - +0.053 ns
     - +0.053 ns
   * - power, functional and shift workloads
     - 184.28 mW, 21.25 mW
     - 184.26 mW, 21.25 mW
   * - IR drop, functional (VDD, VSS)
     - 0.96%, 1.11%
     - 0.96%, 1.11%
   * - crossings
     - open (reset/hresetn)
     - pass
   * - levels
     - fail (slice reports older than the top's RTL)
     - pass

Mutants drew as on r024: top 29 of 30 and 18 of 20 (survivors 14, 104 and 112, argued in mutants-survivors.rst),
slice 28 of 30 and 16 of 20. Coverage: top 99.21% of lines and 98.74% of branches, slice 99.18% and 98.72%.

The make ir-maps step failed because make signoff gave it no run name, and the script will not draw a map that names
no run. It was then run by hand on the same build (``make ir-maps IR_RUN=r026``) and passed: 1.54% on VDD and 1.77%
on VSS over both levels at 1.25 times the functional load. Commit 7b86616 gives make signoff the checkout's commit as
the run name, and adds the floorplan check of both placed levels to its own checks, where the slice's start
utilization (62.038% of its rows against 62%, listed in signoff/pending) fails it. The excerpts are in
r026-signoff-excerpt.txt.

Clean make signoff of commit 7b86616
------------------------------------

With the run name and the floorplan checks in place, ``make signoff`` ran again from another fresh clone (commit
7b86616, 1 hour 46 minutes). It built the same GDS at both levels, the four sign-off runs gave SIGNOFF PASS again
with the same figures, the own checks, the hand-off views and the IR maps (run 7b86616) passed, and the clock check
gave its new fast-corner figure (1.706 ns insertion, 0.285 ns skew). The target failed on one step only, the slice's
floorplan check::

    FAIL utilization:floorplan: 62.0% of the rows, limit 62%
    32 passed, 1 failed

The check prints one decimal; the rows start 62.038% full. The top's floorplan check passed all 86 items. This is
the run that the README's status names.

Not run in either clean run: CI's own steps (lint, equivalence, the early sign-off check, the floorplan check's
deliberate failure), which ``make signoff`` does not include and CI runs on landing.
