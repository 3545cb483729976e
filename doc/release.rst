Releases
========

Release 1.1 of Tobago-LDPC is the block as it stands at the commit that the README's status names, laid out as run
r036. It is the hand-off to the node chip's integration: the RTL and its testbench, the reference model, the
constraints of every mode, the layout flow that rebuilds both levels from a clean checkout, and the documents in
doc/.

What is delivered
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL of the top level and the check-node slice
     - rtl/
   * - testbench, slice bench, scan, reset and BIST benches
     - tb/, tests/
   * - reference model and edge-order generator
     - model/
   * - constraints by mode (func, shift, capture, bist) for both levels
     - constraints/
   * - layout flow, one script a stage, driven by make
     - flow/, Makefile
   * - sign-off configurations and the open items
     - signoff/
   * - specification, interface description, integration notes, scan chains, IR drop, design review
     - doc/
   * - run records and sign-off excerpts
     - runs/
   * - hand-off views: GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC by mode
     - built by ``make handoff`` into build/handoff/, not committed

The views are built from the checkout by ``make handoff``, which first builds both levels to GDS if they are not
built yet, and fails when the view check finds the views at odds with each other (outlines, pins, layers, supply
pins, macro placements).

Status
------

The design and flow of release 1.1 are those of commit b224f3a. The commits after it mend faults reported against
release 1.1 and are not released; the README's section Status gives their state.
One ``make signoff`` from a fresh clone of that commit rebuilt both levels to GDS (layout r036) and gave SIGNOFF PASS
for cn_slice and ldpc_dec in the functional and the shift workload. The project's own checks, the floorplan checks of
both levels, the hand-off views and the IR maps passed (runs/r027-relayout.rst, runs/r036-signoff-excerpt.txt). The
release is signed off, and signoff/pending lists no open item. The README's section Status gives the figures of the
release, each with its run.

Release 1.0
-----------

Release 1.0 was commit 7b86616, laid out as run r026. One ``make signoff`` from a fresh clone of that commit gave
SIGNOFF PASS for both levels in both workloads, and every own check passed but the slice's floorplan check: its rows
started 62.038% full against the specification's 62%, because they started one site in so that no cell draws its
N-well past the outline. Release 1.0 was therefore not signed off (runs/r026-release.rst). Release 1.1 closes that
item by moving the slice's sign macros 0.84 um down, which gives the slice one more row, and closes the layout again
at both levels.
