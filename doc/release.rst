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

The sign-off command passes both levels in both workloads: one ``make signoff`` from a fresh clone of commit c5a5f3d
gave SIGNOFF PASS for cn_slice and ldpc_dec in the functional and the shift workload, and the project's own checks
that it ran passed (runs/r026-release.rst, runs/r026-signoff-excerpt.txt). The release is not signed off, because the
floorplan check misses one target: the slice's rows start 62.038% full against the specification's 62%. That miss
stands in signoff/pending with its cause. The README's section Status gives the figures of the release, each with its
run.
