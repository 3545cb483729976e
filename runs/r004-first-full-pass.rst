r004: first pass past placement, slice to GDS and sign-off, top to global route
===============================================================================

``make flow`` at 6 threads with the new stages (clock tree, repair at both corners, global and detailed route,
finish, GDS, views), then ``signoff run signoff/cn_slice.toml`` on the routed slice. Commits 5731624 and 0c3f0de
(flow), RTL as of r003. This run decided the slice's layout and showed that the stacked bank columns cannot be
routed at the top.

Slice
-----

The slice routed clean at the first try and its sign-off run (50 minutes) passed every layout and timing check:

::

    PASS routing (0 router violations), antenna, grid, placement, macros, lvs, drc (density not checked)
    PASS slack in func, shift, capture and bist at slow, typical and fast: setup 0.000 ns, hold 0.057 ns (fast)
    PASS clocks: latency 1.304 ns, skew 0.094 ns, clock slew 62 ps; power 20.4 mW; ir 0.225% (limit 0.6%)
    OPEN crossings: rst_n into the reset synchronizer (func, bist) and into every register (capture) unlisted
    OPEN gatesim: shift_workload seed 2 fails in all four start states
    OPEN mutants: control logic 13 of 20 (bar 14)

The reset crossings are now listed in signoff/cn_slice.toml. The gate-level failure comes from the bench: in shift
the routed slice's chains load its output registers, and the top's RTL assertions then fire on them. Repair took
the slice from -1.099 ns setup and -0.084 ns hold to 0.000 and +0.096 ns (slow); the Q-buffer latches borrow to
exactly zero. 60 hold cells (613 um2, 0.16% of cell area). SRAM clock pins lead the registers by 0.517 ns.

Top
---

The designed trunk (buffers at 812,14, 812,1100 and 1616,1100 on a double-width rule) gave registers 3.92 to 4.01 ns
and the slices' registers 3.85 to 3.87 ns at the slow corner, and 1,319 hold cells (1.96% of cell area). The stock
tree, tried first, was 0.9 ns shorter but needed 1,613 hold cells. After repair the top met setup (+0.169 ns) and
hold (+0.063 ns slow, +0.050 ns fast) on placement parasitics.

Global route overflowed:

::

    Total congestion 132,486; usage Metal2 90%, Metal3 98%, TopMetal1 133%
    28% of the die above 100%, worst gcell at (1483, 792) at 1128%
    slow setup -2.121 ns (TNS -69.7) on the detours

About 1,480 nets cross y = 692 um and 1,880 cross y = 600 um inside the central region: the port registers of the
far bank pairs (north and south) reach the spine across the near macros, which block Metal1 to Metal4. The vertical
tracks there add up to about 680 (TopMetal1 between its 16 um straps and the 51 um gap between the columns). Lighter
layer adjustments (0.3, 0.2, 0.1 and 0.1, 0.1, 0.05) still overflowed (76,036 and 68,412). The fault is the floorplan
of the plan, not a setting; run r005 turns the banks.

Not run: a sign-off run of the top, flat timing on routed netlists, the stricter antenna deck.
