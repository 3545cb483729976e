The routed-level gate of CI: router markers, slack, unrouted nets and supply
============================================================================

Until commit ab21b05, CI's layout lane built both levels to GDS and judged the placed levels and the routed
netlists' logic, but not the routed layouts themselves. Detailed routing and the ECO wrote the router's markers to
reports and saved the stage whatever they held, and the finish stage only printed the corner slacks, so a routed top
that missed setup by 0.1 ns, or kept a spacing marker, passed CI and showed only in the next make signoff.

Now each stage writes a plain result beside its checkpoint, and ``make ci-routed-check`` judges them after the flow:

.. list-table::
   :header-rows: 1

   * - key (one a level)
     - figure
     - written by
   * - router_markers_LEVEL
     - markers that the router left, the larger of the two counts
     - detailed routing (10_route_detail.markers), the ECO after its last router call (11_eco.markers), or
       detailed routing's count where the ECO keeps the layout as it is
   * - slack_LEVEL
     - worst setup or hold slack in ns, functional and capture mode, slow and fast corner
     - finish stage, on its own extraction (final.slack)
   * - unrouted_LEVEL
     - signal nets of two pins or more without wires, plus one if design_is_routed still finds a pin open
     - finish stage, ahead of extraction (final.unrouted)
   * - supply_LEVEL
     - supply pins off a net of their kind, plus each supply net that fails check_power_grid
     - finish stage, ahead of extraction (final.supply)

A figure above zero (below zero for slack) fails the step unless signoff/pending has a row ``KEY FIGURE reason``
whose figure the level does not exceed. A missing or unreadable result fails too. The stages still save their
databases, so a later stage or an ECO can go on from them. The floorplan check gained two items on the same
landing (commit e6444d0): every macro on the manufacturing grid, and no macro or block overlapping another.

Real layouts
------------

Both levels were built with ``make flow FLOW_THREADS=4 SYNTH_THREADS=4`` from an empty build folder, in about 11
minutes. The finish stage ran last at commit af968ff, and every other stage's stamp matches that commit (slice GDS
fef500ec..., top c3f75001...). ``make ci-layout`` then passed every step: synthesis and its
equivalence, the flow, the new gate, the floorplan checks (37 and 103 items) with the turned macro failing as it
must, the early sign-off check of both placed levels and the equivalence of both routed netlists. The gate printed::

    router_markers_cn_slice 0 (0 after detailed routing and 0 after the ECO)
    slack_cn_slice -0.000 ns (func slow setup)
    unrouted_cn_slice 0 signal nets without wires
    supply_cn_slice 0 supply faults
    router_markers_ldpc_dec 0 (0 after detailed routing and 0 after the ECO)
    slack_ldpc_dec 0.068 ns (func fast hold)
    unrouted_ldpc_dec 0 signal nets without wires
    supply_ldpc_dec 0 supply faults

.. list-table::
   :header-rows: 1

   * - final extraction
     - cn_slice
     - ldpc_dec
   * - setup, slow and fast
     - -0.000 and -0.000 ns (latch paths borrow)
     - +0.236 and +2.199 ns
   * - hold, slow and fast
     - +0.267 and +0.073 ns
     - +0.232 and +0.068 ns
   * - capture mode
     - as functional
     - as functional

The slice's setup reads -0.000 ns because its Q-buffer latches borrow. Slack is written to the picosecond, so it
passes as zero.

Deliberate faults
-----------------

Each trial ran in a scratch copy of the committed tree with a copy of the build folder, and none of the faults was
committed. ``make -o`` kept synthesis and the checkpoints ahead of the fault, so only the later stages ran again::

    sed -i 's/create_clock -name clk_core -period 8.0/create_clock -name clk_core -period 7.7/' \
        constraints/ldpc_dec/clocks.sdc
    make -o build/synth/ldpc_dec/synth.v -o build/flow/ldpc_dec/1_floorplan.odb ... \
        -o build/flow/ldpc_dec/11_eco.odb ci-routed-check-ldpc_dec FLOW_THREADS=4

The faults in a database were made by short odb scripts in a scratch folder (odb::dbObstruction_create over the
port's pin box, dbITerm disconnect, odb::dbWire_destroy), each reading and writing the checkpoint named below.

.. list-table::
   :header-rows: 1

   * - fault
     - stages run again
     - the gate's line
     - result
   * - clk_core at 7.7 ns in the top's clocks.sdc
     - finish
     - ``FAIL slack_ldpc_dec -0.064 ns (func slow setup), not listed in signoff/pending``
     - exit 2
   * - the same, with ``slack_ldpc_dec -0.1`` in pending
     - none
     - ``listed miss: slack_ldpc_dec -0.064 ns (func slow setup), listed -0.1``
     - passes
   * - the same, listed at -0.05, and listed without a figure
     - none
     - ``FAIL ... listed -0.05`` and ``FAIL ... listed without a figure``
     - exit 2
   * - scan_en's bound in the slice's capture.sdc 1.0 ns for 3.0
     - finish
     - ``FAIL slack_cn_slice -1.850 ns (capture slow setup), not listed in signoff/pending``
     - exit 2
   * - the slice's hold uncertainty 0.15 ns for 0.05
     - finish
     - ``FAIL slack_cn_slice -0.027 ns (func fast hold), not listed in signoff/pending``
     - exit 2
   * - a Metal3 obstruction over the slice's port post_in_data[0] in 9_route_global.odb
     - detailed routing, ECO, finish
     - ``FAIL router_markers_cn_slice 1 (1 after detailed routing and 1 after the ECO), not listed in signoff/pending``
     - exit 2
   * - the same, with ``router_markers_cn_slice 1`` in pending
     - none
     - ``listed miss: router_markers_cn_slice 1 (1 after detailed routing and 1 after the ECO), listed 1``
     - passes
   * - the VDD pin of buffer _13096_ disconnected in the slice's 11_eco.odb
     - finish
     - ``FAIL supply_cn_slice 1 supply faults, not listed in signoff/pending``
     - exit 2
   * - the wires of net _00002_ destroyed in the slice's 11_eco.odb
     - finish, which stopped in extraction
     - none (final.unrouted holds 1); with ``-o final.odb``: ``FAIL unrouted_cn_slice 1 ...`` and
       ``FAIL slack_cn_slice: no figure``
     - exit 2
   * - the record macro of the slice's placed DEF at (393.122, 200) um
     - floorplan check alone
     - ``FAIL macro:no_overlap: 3 macros and blocks, 2 pairs overlap ...`` and ``FAIL ...:grid: origin 393.122 200.0``
     - exit 1

With the obstruction in place, the router's report named the one marker it could not clear::

    violation type: Short
        srcs: net:post_in_data[0] obstruction:
        bbox = (0.0000, 817.7700) - (0.7200, 817.9700) on Layer Metal3

and the ECO went on through its three rounds and saved its database, as it does on a real landing. A short
between two nets, such as the 6,861 markers that a one-second route limit left in the slice, stops the ECO's own
extraction before the gate is reached, so CI fails there at the flow step.

What the gate does not see
--------------------------

- Shift and BIST mode: the flow times only the functional and the capture constraints, so those two modes are
  judged only by the sign-off command.
- Markers are the router's own count after its last call. Cells placed after it (fillers) and edits between stages
  are not checked again for design rules until sign-off's DRC.
- On the removed wire, extraction stopped the finish stage first, so CI fails at the flow step there. The gate's
  count stands for an extraction that does not refuse an open net.
- check_power_grid passed the buffer whose VDD pin had lost its net. Only the pin count found it.
