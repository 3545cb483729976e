r001: first synthesis and placement of both levels
==================================================

Commit 4fe64b7, ``make synth flow``, 8 threads. This run fixed the sizing and showed where the placed timing stands.

Sizing
------

The slice was synthesized at each legal value of ROWS_PER_SLICE (``make synth-rows-9``, ``synth-rows-5``, from an
earlier slice RTL for 9 and 5); the top at 15 only.

.. list-table::
   :header-rows: 1

   * - rows per slice
     - slice cells
     - slice flops
     - slice latches
     - top cells
     - total
   * - 15
     - 18,372
     - 1,828
     - 3,740
     - 43,590
     - 117,078
   * - 9
     - 10,777
     - 1,174
     - 2,142
     - not run
     - not run
   * - 5
     - 6,446
     - 770
     - 1,190
     - not run
     - not run

15 rows per slice is kept: it comes nearest the planned 112,000 cells (5% over), and it is the only value that meets
the 18,000-cycle limit and the memory sizes. The top is 7,600 cells over its estimate of 36,000, mostly in the
banks' port and mask registers (about 2,700 flops) and the edge-table ROM (about 3,000 cells).

Placement
---------

::

    cn_slice  [INFO GPL-1019] Final overflow: 0.0987    wns max -0.956   tns max -117.604
    ldpc_dec  [INFO GPL-1019] Final overflow: 0.0990    wns max -1.868   tns max -302.861

An earlier slice placement (before the slice had its own reset synchronizer) had its worst path on the reset pin:
4 ns of input budget plus a buffer chain across the slice to the output registers' recovery check. The slice now
synchronizes its reset locally and the pin is asynchronous; its worst paths are in the read stage. In the top the
worst recovery paths start at the core reset synchronizer (-1.06 ns), whose net fans out over the whole central
region without a tree before clock-tree synthesis; the worst setup path is -1.87 ns. No timing repair beyond
placement has run, and the clock tree is not built.

Not checked in this run: hold with real clocks, routing, IR drop, and the top's check of the placed slices against
the slice's latest abstract (the abstract comes from this same run).
