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

Records: r001-first-placement.rst.
