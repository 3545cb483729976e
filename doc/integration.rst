Integration notes
=================

These notes are for the chip team that places two Tobago-LDPC instances on the node chip, one per OFDMA channel.
Each instance is one hardened block, ldpc_dec, with four check-node slices inside it. The ports and registers are
in the interface description, and the floorplan and clocking in the specification.

The figures in the tables below come from one layout run, named in each table. They are written by
``make handoff-figures`` into integration_figures.inc, which this page includes, so that a later layout only needs
that command again (see Updating the figures). They come from run r040, the layout of commit 7c84b65.

.. include:: integration_figures.inc

Views
-----

``make handoff`` writes the views of each level into build/handoff/LEVEL/. ldpc_dec is the block as the chip sees
it, and cn_slice is the slice as the top level sees it.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - LEVEL.gds
     - layout, the top with the four slices and its 14 SRAMs merged in
   * - LEVEL.lef
     - abstract: outline, signal pins, VDD and VSS pins (USE POWER and GROUND), obstructions by layer
   * - LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib
     - timing models of the routed block at 1.08 V 125 C, 1.2 V 25 C and 1.32 V -40 C
   * - LEVEL.v
     - routed netlist, without fill cells
   * - LEVEL_slow.spef, LEVEL_typ.spef, LEVEL_fast.spef
     - parasitics of the routed block at each corner
   * - LEVEL_func.sdc, LEVEL_shift.sdc, LEVEL_capture.sdc, LEVEL_bist.sdc
     - constraints of each mode, for timing the block's netlist with its SPEF
   * - views.txt
     - result of the view check

The views of run r040 are those of a layout that meets setup and hold in every mode at the three corners (worst
setup slack +0.203 ns, worst hold slack +0.072 ns in sign-off), that the sign-off command passes at both levels in
both workloads, and whose clock insertion and skew over both levels (4.054 ns and 0.783 ns at the slow corner) meet
the specification's 5.1 ns and 0.8 ns.

Each timing model is written in a session with its own corner loaded alone, so the fast model carries the fast
clock-to-output times. The models are written from the functional constraints without their driving cells, because
the chip adds its own drivers. The slice's models are the ones the top level was laid out with.

The SDC files are written by the timing tool from the constraints in constraints/LEVEL/, read behind the routed clock
tree. Compared with those sources, they have propagated clocks, every port budget names the register whose clock
arrival it counts from (``-reference_pin``), and the helper that the sources call to find that register is no longer
needed. Compared with the flow's own final.sdc, there is one file per mode, the driving cells name the cell without
the slow library, so that the library of each corner supplies it, and the flow's list of libraries is left out. The
flow's own additions (the scan-enable bound that timing repair uses) are in none of them. bist.sdc equals func.sdc,
since memory BIST runs in the functional configuration. The block's own on-chip variation (derates of 0.95 and 1.05)
and clock uncertainties stay in the files, and the chip can replace them with its own.

The view check (flow/check_views.py) holds the views of a level against each other and fails ``make handoff`` on
any mismatch.

.. list-table::
   :header-rows: 1

   * - item
     - compares
   * - outline
     - LEF SIZE, DEF die area and the GDS boundary (layer 189/4)
   * - extent
     - everything drawn in the GDS and every LEF shape against the outline
   * - pins
     - signal pin names and directions of LEF, DEF, netlist and each Liberty model
   * - layers
     - each pin's layer and shape in LEF and DEF, and a GDS label of its name on that layer within the shape
   * - supply
     - VDD with USE POWER and VSS with USE GROUND, and for ldpc_dec every supply pin on the north or south edge
   * - instances
     - each SRAM and slice of the DEF placed in the GDS, with a layout, and its boundary where the DEF puts it

``make handoff-check-bad`` runs the check on two broken copies of the slice's abstract, one with the pin bist_done
renamed and one with its outline 1 um taller, and passes only when the check fails on the pins and on the outline.

Outline and keep-outs
---------------------

The block is |outline|. It is filled to its edges by the slices at the corners and the posterior banks between
them, and its abstract obstructs Metal1 to TopMetal1 over the whole outline. The chip can route across the block on
TopMetal2 only, which is left to the chip's power straps.

Every drawn shape lies inside the outline at both levels (view check of run r040). The top's rows start one row up
from the south edge and the slices' rows one site in from their west edge, because a row on the die edge draws half
its rail, and its cells their N-well, past the outline. The chip needs no keep-out beyond the kit's spacing to the
block's edge.

Pins
----

Every signal pin is 0.72 um deep on its edge. The LLR and descriptor ports are on the west edge in the bay between
the two west slices, alternating between Metal3 and Metal5, and the decoded output is on the east edge in the
matching bay. The demapper should sit west of the block and the output's consumer east of it. clk_core and
rst_core_n enter at the block's south-west corner, and AHB-Lite, hclk, the TAP, the test pins and the scan ports are
on the south edge, alternating between Metal2 and Metal4. The table at the top of this page gives each edge's span.

Supply
------

Supply enters at five VDD and five VSS pins, 16 x 10 um on TopMetal1, on the north and south edges of the central
region. They are the ends of the block's TopMetal1 straps, and the chip's TopMetal2 straps must land on them with
TopVia2. The block uses no TopMetal2. The currents in the tap table are those of the functional workload of the top's
sign-off run (180 mW at 1.2 V, 150 mA a net). Each figure is the sum of the currents in the grid segments that leave
the tap's pin, as the sign-off IR analysis solved them with all ten pins as sources. A chip strap must carry its tap's
current, and about 1.25 times that at the heavier load that the IR limit is set for.

The IR-drop limit of 2% at 1.25 times the heavier load is 1.6% at the workload's own power. It is shared as 1.2% for
the top level and 0.4% for each slice, and the chip's straps down to the taps must stay within the chip's own share.

Clocks and port budgets
-----------------------

Every port budget counts from the mean arrival of its clock at the block's own registers, not from the clock pin.
The chip must balance clk_core, hclk and tck at the flops that talk to the block to that mean arrival, which the
clock table gives at each corner, and the SDC names the register that lies nearest to it (reference register).
A neighbour whose flops are clocked much earlier than the block's registers sees the block's outputs change early,
and its inputs sampled late, which shows as a hold miss only at chip level. The Liberty models carry the same
latencies as min_clock_tree_path and max_clock_tree_path on each clock pin, from the earliest to the latest sink,
the slices and SRAMs included.

The budgets below are those of constraints/ldpc_dec/func.sdc. An input budget is the time that the chip's path may
take from that clock arrival to the pin, and an output budget the time that the chip's path needs from the pin to its
register. Both have a hold budget of 0 ns, so the chip's paths must not be faster than its clock skew to the block.
Inputs are driven by sg13g2_buf_2 (clk_core and tck by sg13g2_buf_8), and outputs drive 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
     - share of the period
   * - llr_valid, llr_ready, llr_data, llr_tag, llr_last
     - clk_core (8 ns)
     - 3.2 ns
     - 40%
   * - desc_valid, desc_ready, desc_data
     - clk_core
     - 4.4 ns
     - 55%
   * - out_valid, out_ready, out_data, out_last, out_tag, out_status
     - clk_core
     - 4.0 ns
     - 50%
   * - hsel, haddr, htrans, hwrite, hsize, hburst, hprot, hwdata, hready, hreadyout, hrdata, hresp, irq
     - hclk (16 ns)
     - 7.2 ns
     - 45%
   * - tms, tdi
     - tck (50 ns), rising edge
     - 25 ns
     - 50%
   * - tdo
     - tck, falling edge
     - 25 ns
     - 50%

clk_core, hclk and tck are asynchronous to each other inside the block. The resets are asserted asynchronously and
released through synchronizers, and one clk_core period bounds their spread.

Static pins in functional mode
------------------------------

.. list-table::
   :header-rows: 1

   * - pin
     - functional value
     - note
   * - test_mode
     - 0
     - static; 1 in every test mode
   * - scan_en
     - 0
     - 1 in scan shift only
   * - scan_in[19:0]
     - any
     - not sampled outside shift; tie low if unused
   * - scan_out[19:0]
     - unused
     - show functional registers outside shift
   * - rst_core_n, hresetn
     - 1 after reset
     - active low, asynchronous assertion, see the interface description for the lengths
   * - trst_n
     - 0, or driven by the chip's test controller
     - low holds the TAP in Test-Logic-Reset; memory BIST is started through the TAP

Two instances
-------------

The two instances are identical, so both use the same views. Each may be placed at R0, MX, MY or R180. A quarter
turn is not allowed, because the supply pins must stay on the edges that the chip's TopMetal2 straps cross. MY
swaps the LLR and output edges, which suits a pair whose demappers lie on opposite sides.

The instances do not share anything at their pins but their clocks' sources and the AHB address and write data.
Each needs its own hsel and its own return path for hrdata, hreadyout and hresp, its own irq, its own reset pins if
the channels are reset apart, its own scan chain ends (20 scan_in and 20 scan_out) and its own place in the chip's
JTAG chain (tdi to tdo). clk_core may come from one divider, but each instance's tree must be balanced to its own
latency. Each instance draws its own current through its own ten taps, so the chip's straps over both must carry
both.

The space between the instances, and between an instance and any neighbour, must hold the routes to the pins of the
facing edges.

Updating the figures
--------------------

The tables at the top of this page come from run r040. For a later layout, build its views and run::

    make handoff-figures HANDOFF_RUN=rNNN HANDOFF_IR_DIR=PATH/ldpc_dec-func/ir

with the IR folder of that run's functional sign-off of the top. This rewrites the pin table, the tap currents and
the clock latencies. The view check (views.txt) confirms the outline and that nothing is drawn outside it; the
block's size is fixed. The port budgets follow constraints/ldpc_dec/func.sdc
and change only with it.

Test
----

The chain and stagger definition for the test team is the document Scan chains and shift stagger, which
``make scan-doc`` writes from the chains traced in the layout. The mode pins are test_mode and scan_en. In shift, the stagger sequencer makes five
shift clocks from tck with rising edges 25 ns apart; it restarts at phase 0 whenever scan_en is low, so the first
rising edge of group g0 comes on the seventh rising edge of tck after scan_en rises, in every pattern. In capture,
each functional clock gives exactly two pulses after scan_en falls; the last pulse comes at most 312 ns after the fall,
so scan_en must stay low for at least eight tck periods (400 ns).
