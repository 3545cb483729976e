r037 and r038: the layout pass for the faults reported after release 1.1
=========================================================================

Five faults reported against release 1.1 changed the RTL (the medium code's block row 2, the sizes at 9 and 5 rows,
a BIST start amid traffic, the output fields at a BIST start, and the register snapshot against a core reset), and a
sixth added CI's gate on the routed levels. The slice's RTL changed only in its widths, which are those of 15 rows
at 15 rows, and its synthesized netlist is byte for byte the one of release 1.1, so the slice's layout is the same
(GDS sha256 fef500ec...). The top got a new netlist and a new placement. Each run is the flow at six threads in one
build folder on a machine new to this project, which started from an empty build folder.

r037: the corrected ROM alone
-----------------------------

r037 laid out the top at commit 0addac9, whose only RTL change is the regenerated scheduler ROM, to see a new draw of
the timing-driven placement before the other fixes came in. It closed without help: setup +0.220 ns at global
route, and after the ECO +0.236 ns, hold +0.232 ns slow and +0.068 ns fast, with no router marker.

r038: every fix
---------------

r038 laid out the top at commit 50272c3, with every RTL fix merged. Two stops came first, each mended at its cause:

* The ECO stopped at its first-stage rule::

      Error: eco.tcl, 137 eco: u_regs/u_core/u_request_sync/stage1$_DFF_PN0_ feeds more than its second stage,
      and that stage is not the flop ahead of it on its chain

  The new register loop's request synchronizer had a hold delay cell (sg13g2_dlygate4sd3_1) between its first stage
  and both its second stage and the next flop's scan input. The rule followed loads through buffers only and took the
  delay cell for a foreign load. It now follows hold delay cells as well (commit 7bf88c6), and with scan_en low the
  first stage feeds only its second stage, so no swap is needed. Only the ECO stage ran again.

* The floorplan check failed three of the output buffer's 167 registers::

      FAIL unit:^u_release/u_output/out_: 164 of 167 cells in {2100 812 2432 1370} {2428 962 3240 1040}, outside:
      {u_release/u_output/out_entry_status[0][1]$_DFFE_PP_} ...

  Legalization had moved them from x = 2400 um (where the pull into the boxes put them, 15.12 um inside the spine's
  box) to x = 2415 to 2421 um, onto the join of the spine's box and the bay's box. Each lay inside the two boxes
  together but wholly in neither, and the check asked for one box. The boxes overlap by 4 um so that they form one
  region, so the check now tests each cell against their union (commit f96b6c0). It passes on r038 (167 of 167), and
  it fails on a copy of r038's placement with one register moved above the bay's box on the join and one moved
  400 um west (165 of 167).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - setup at global route
     - after detailed routing (slow setup, capture)
     - final setup, hold slow, hold fast (ns)
     - hold cells
     - result
   * - r037
     - 0addac9
     - +0.220
     - -0.527 (capture)
     - +0.236, +0.232, +0.068
     - 311, 3,558 um2
     - routed, ECO clean, no router marker
   * - r038
     - 7bf88c6
     - +0.224
     - -0.555 (capture)
     - +0.204, +0.239, +0.072
     - 318, 3,828 um2
     - routed, ECO clean, no router marker; CI's routed gate and both floorplan checks pass

The capture figure after detailed routing is the slice's reset bound under the capture constraints, which the ECO
repairs as it did on r033 to r036 (capture setup +0.220 ns after its buffers, +0.204 ns after its route).
