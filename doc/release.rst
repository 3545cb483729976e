Release 1.0
===========

Release 1.0 of Tobago-LDPC is the block as it stands at the commit that the README's status names, laid out as run
r026. It is the hand-off to the node chip's integration: the RTL and its testbench, the reference model, the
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

The design and flow of release 1.0 are those of commit 7b86616; later commits change only records and documents.
One ``make signoff`` from a fresh clone of that commit rebuilt both levels to GDS (layout r026) and gave SIGNOFF PASS
for cn_slice and ldpc_dec in the functional and the shift workload. The project's own checks, the hand-off views
and the IR maps passed, but for the slice's floorplan check (runs/r026-release.rst, runs/r026-signoff-excerpt.txt).

The release is therefore not signed off. The one open item is the slice's start utilization: its rows start 62.038%
full against the specification's 62%, because they start one site in so that no cell draws its N-well past the
outline. It stands in signoff/pending with that cause. The README's section Status gives the figures of the release,
each with its run.
