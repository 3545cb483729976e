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

The clean run of r038 and r039
------------------------------

``make signoff`` from a fresh clone of commit 8c69b26 rebuilt both levels to r038 exactly (the same final DEF at
both levels). The slice gave SIGNOFF PASS in both workloads, with the figures of r036. The top failed electrical in
all four modes on one pin::

    FAIL  electrical   33 of 37 items passed, 740 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer2431/X 301.7 fF (at most 300)

The flow's own report had that pin at its limit (0.30 pF, slack -0.00), and the ECO's design repair kept a margin on
slew alone. It now keeps 10% on capacitance as well at the top (commit 06c86b1). On the same routed database the ECO
of r039 ends with no pin over its limit, and sign-off's electrical and slack checks pass on it (37 of 37 and 87 of
87, --only run). The clean run was stopped once the top's remaining checks had run, to start the clean run of r039.

The clean run of r039 and the clock skew (r040)
-----------------------------------------------

``make signoff`` from a fresh clone of commit c444a7c took 1 hour 36 minutes and rebuilt both levels to r039. The
sign-off command passed both levels in both workloads (cn_slice 29 items, ldpc_dec 30 items, top setup +0.140 ns
and hold +0.072 ns). Every own check, the floorplan checks, the hand-off views and the IR maps passed, but the clock
check, which missed the specification's skew by 3 ps::

    clock insertion and skew (routed inputs): FAIL, insertion_ns 4.092 (slow), skew_ns 0.803 (slow), sinks 13133 (slow)

    level       flops SRAMs early min  late min  late max    spread
    ldpc_dec     5745    28     3.082     3.406     4.055     0.973
    u_slice2     1830    10     3.134     3.464     4.092     0.958
    u_slice3     1830    10     2.976     3.289     3.917     0.941

The ECO sizes the delay cell ahead of each slice's clock pin once the wires are routed. It chose each cell on its own,
nearest the top's register mean: u_slice2 took a buf_2 and ended 0.090 ns after the mean, u_slice3 a buf_4 and
0.081 ns before it, and the skew runs from u_slice2's latest registers to u_slice3's SRAM clock pins, which are tapped
0.5 ns early by design. A buf_4 at u_slice2 is 0.097 ns early, farther from the mean but close to u_slice3. The ECO
now tries every combination of masters for the four cells and keeps the one whose offsets, with the mean, span least
(commit db0ab44). On r039's routed database, run r040 takes the buf_4:

.. list-table::
   :header-rows: 1

   * - slow corner
     - r039
     - r040
   * - u_slice2 offset from the top's mean
     - +0.090 ns (buf_2)
     - -0.097 ns (buf_4)
   * - insertion, skew (make checks)
     - 4.092 ns, 0.803 ns
     - 4.054 ns, 0.783 ns
   * - setup, hold slow, hold fast (flow)
     - +0.209, +0.239, +0.072 ns
     - +0.206, +0.239, +0.072 ns

On r040 every own check passes (make -k checks scan-shift scan-capture reset-netlist bist-netlist and both floorplan
checks, with the routed inputs), the scan tables are unchanged, and the sign-off command's slack, electrical, clocks
and corners checks pass at the top (``signoff run signoff/ldpc_dec.toml --only slack,electrical,clocks,corners``:
setup +0.203 ns, hold +0.072 ns). The rest of sign-off (DRC, LVS, antenna, grid and IR, power, gate-level
simulation, mutants and the others) was not run on r040 in that pass, and signoff/pending kept the clock skew of
r039 until the clean run below.

The clean run of r040
---------------------

``make signoff`` from a fresh clone of commit 7c84b65 took 1 hour 43 minutes and rebuilt both levels to r040 (the
final DEF of each level is the same file as that of run r040). The sign-off command passed both levels in both
workloads, and every own check passed, the clock check among them::

    SIGNOFF PASS cn_slice-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cn_slice-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ldpc_dec-func: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS ldpc_dec-shift: 30 passed; not applicable: frozen, rebuilt, faults, record
    clock insertion and skew (routed inputs): PASS, insertion_ns 4.054 (slow), skew_ns 0.783 (slow), sinks 13133 (slow)

.. list-table::
   :header-rows: 1

   * - figure
     - r039 (clean run of c444a7c)
     - r040 (clean run of 7c84b65)
   * - top setup, hold (sign-off)
     - +0.140 ns, +0.072 ns
     - +0.203 ns, +0.072 ns
   * - insertion, skew at the slow corner (make checks)
     - 4.092 ns, 0.803 ns
     - 4.054 ns, 0.783 ns
   * - insertion, skew at the fast corner (make checks)
     - 1.677 ns, 0.306 ns
     - 1.677 ns, 0.319 ns
   * - top static IR drop, functional (VDD, VSS)
     - 0.91%, 1.04%
     - 0.91%, 1.05%
   * - power at the top, functional and shift
     - 177.07 mW, 20.45 mW
     - 177.11 mW, 20.45 mW

The mutant survivors are those of r039 (top 13, 26, 103 and 109, slice 9, 10, 92, 102 and 107), since the RTL and
the benches did not change. The IR maps, the integration figures and the scan tables were written again from this
run (the scan tables did not change), and signoff/pending lists no open item. Excerpts: r040-signoff-excerpt.txt.
