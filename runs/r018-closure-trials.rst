r018: trials towards the top's closure, judged at global route
================================================================

Layout r013 left four items of the top's sign-off open (setup from out_ready, shift output hold at scan_out[19],
port slew at out_status and out_tag, functional IR) and two of the project's checks (flat timing, clock skew).
Each trial below ran the top's flow from the floorplan to global route (``make flow-ldpc_dec-9_route_global`` at six
threads, about 4 minutes) and was judged there: setup and hold at both corners from the flow's own timing after
global route, and the router's own figure of how much of the die asks for more than detailed routing can fill.
r013 read -0.681 ns (TNS -21.9) at global route, its worst spot 170% near (2462, 1037) um with 84 gcell edges
short of free tracks.

Pins, clock balance and the core reset
--------------------------------------

r018a (south pins at the mouths of the first two pin channels, the slices balanced to the top's mean plus 0.2 ns, and
a flow bound of 4.5 ns from the core reset synchronizer's bypass to the slices' rst_n pins) read -0.979 ns (TNS
-44.0). Its worst path was the new bound itself, -0.823 ns into u_slice3/rst_n::

    u_clock/u_reset_core/stage2$_DFF_PN0_/CLK        0.000
    u_clock/u_reset_core/u_bypass/X                  0.535
    load_slew16938/X ... load_slew17158/X            (40 buffers, 0.11 to 0.16 ns each)
    u_slice3/rst_n                                   5.323
    max_delay                                        4.500   slack -0.823

The design repair had strung the whole reset net, about a thousand pins, into one chain along the placement. A
branch of its own for the four slice pins (r018b) moved the worst reset path to -0.56 ns, but the recovery paths
into the far banks' BIST registers stayed in the chain (-0.30 ns). r018c split the reset's loads by a 540 um grid
ahead of the design repair, one buffer to a region at the middle of its loads (flow/reset_tree.tcl): global route
then read -0.124 ns (TNS -0.124), hold +0.216 ns slow and +0.051 ns fast, and no reset path in the worst list.

The release's output stage
--------------------------

The output stage was rebuilt so that out_ready reaches four registers instead of 92 (a two-entry output buffer; the
record side's inputs registered as they arrive). Trials r018d to r018o held it, or parts of it, in a region in the
east end of the spine and the bay under the decoded-bit buffer, next to its pins. r018k onwards also carry the scan
stitch's end latch on chain 19, the two fixes from the reset and BIST benches, and the new supply straps.

.. list-table::
   :header-rows: 1

   * - run
     - region of u_release/u_output
     - setup, slow (ns)
     - TNS (ns)
     - worst spot, edges short
   * - r018d
     - spine x 2,330 to 2,428 um and the bay under the buffer (first try: detailed placement failed, 384 sites
       short, where the bay box overlapped the buffer's band of port registers)
     - -0.977
     - -8.7
     - 1,020% near (3182, 1037), 4,803
   * - r018e
     - spine x 2,230 to 2,428 um only
     - -9.911
     - -2,446
     - 739% near (2434, 1037), 3,494
   * - r018f
     - none (before the scan and bench fixes were merged)
     - -4.617
     - -1,494
     - 246% near (2290, 29), 409
   * - r018g
     - as r018d, with the out_* pins moved into the bay (y 968 to 1,036 um)
     - -2.019
     - -38.5
     - 1,746% near (3182, 1037), 5,388
   * - r018h
     - spine x 2,380 to 2,428 um and the bay, pins in the bay
     - -7.769
     - -186
     - 1,404% near (3182, 1037), 27,674
   * - r018i
     - spine x 2,330 to 2,428 um and the bay up to x 3,100 um
     - -4.980
     - -2,303
     - 434% near (2491, 1037), 2,359
   * - r018j
     - spine x 2,230 to 2,428 um and the bay up to x 3,100 um
     - -8.835
     - -2,946
     - 553% near (2333, 29), 3,480
   * - r018k
     - as r018d, all fixes merged
     - -10.199
     - -3,540
     - 724% near (3182, 1094), 5,629
   * - r018k2
     - as r018k, placement density 0.55
     - -7.821
     - -338
     - 778% near (3182, 1037), 8,986
   * - r018l
     - none, all fixes merged, rows clear of the outline
     - +0.075
     - 0
     - 177% near (2462, 1037), 54
   * - r018m
     - the record side's registers only, spine x 2,230 to 2,428 um
     - -4.402
     - -1,918
     - 587% near (2462, 1037), 1,165
   * - r018n
     - spine x 1,850 to 2,428 um and the bay
     - -16.486
     - -3,809
     - 2,343% near (2045, 778), 62,045
   * - r018o
     - the record inputs' registers (held_*) only, spine x 2,100 to 2,428 um
     - -3.536
     - -406
     - 613% near (2491, 1037), 5,927

Every region crowded the bay's mouth or its east end. The bay under the buffer is 70 um tall, and the buffer's 64
read and 64 write wires, the port-register band and the out_* wires already pass there; a region packs the output
stage's 600 cells and its wide multiplexers (window, gearbox, entries) into the same strip. The worst paths were
then inside the stage itself (gear_fill and window_left to the entries, up to -16.5 ns). Without a region (r018l)
the placer put the output buffer in the bay and at the spine's east end, the window at the spine's east end, and
the record side at x 1,900 to 2,030 um in the spine, which the registered record inputs now bridge. r018l was
carried on to the routed layout (run r019). The floorplan check holds the output buffer, which alone takes
out_ready, in the bay and the spine's east end.

Not judged in these trials: detailed routing, the ECO, and sign-off. The timing at global route is the flow's own,
with the global router's parasitics.
