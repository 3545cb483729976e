Integration notes
=================

These notes are for the chip team that places two Tobago-LDPC instances, one per OFDMA channel. The ports and
registers are in the interface description, and the floorplan and clocking in the specification.

Views
-----

``make handoff`` writes the views of each level into build/handoff/: GDS, LEF abstract, Liberty at the slow, typical
and fast corners, the final netlist, SPEF and the SDC of each mode. Each timing view is written in a session with one
corner loaded, so that the fast view carries the fast clock-to-output times.

Placement and pins
------------------

The block is 3,240 x 2,160 um. Its outline is filled to the edge by the four check-node slices at the corners, so the
chip cannot route over the block below TopMetal2. TopMetal2 stays free for the chip's power straps.

* clk_core and rst_core_n enter at the block's south-west corner, from the chip's clock divider.
* The LLR and descriptor ports are on the west edge, in the bay between the two west slices, and the
  decoded output on the east edge in the matching bay. The demapper should sit west of the block and the
  output's consumer east of it.
* AHB-Lite, the test pins and hclk and tck are on the south edge under the posterior banks.

Clock balancing
---------------

Every port budget of the block counts from the mean arrival of its clock at the block's own port registers, not
from the clock pin. The neighbours' clocks must therefore be balanced to that mean arrival, which the block's timing
report states at each corner. A neighbour whose flops are clocked much earlier than the block's port registers sees
the block's outputs change early, and its inputs sampled late, which shows as a hold miss only at chip level.

Power
-----

Supply enters at five VDD and five VSS taps on TopMetal1 along the north and south edges of the central region,
where the chip's TopMetal2 straps must land. The IR-drop limit of 2% at 1.25 times the heavier load is 1.6% at the
workload's own power. It is shared as 1.2% for the top level and 0.4% for each slice, and the chip's straps down to the
taps must stay within the chip's own share.

Test
----

The chain and stagger definition for the test team is written by the flow after scan stitching
(build/handoff/scan_chains.txt). The mode pins are test_mode and scan_en. In shift, the stagger sequencer makes five
shift clocks from tck with rising edges 25 ns apart; it restarts at phase 0 whenever scan_en is low, so the first
rising edge of group g0 comes on the seventh rising edge of tck after scan_en rises, in every pattern. In capture,
each functional clock gives exactly two pulses after scan_en falls; the last pulse comes at most 312 ns after the fall,
so scan_en must stay low for at least eight tck periods (400 ns).
