Static IR drop
==============

Tobago-LDPC takes its supply at ten taps on TopMetal1, where the chip's TopMetal2 straps land on the north and south
edges of the central region. Each slice is fed from the taps at its own corner: a TopMetal1 strap of each net runs
the die's full height beside the slices' inner edges (west: VSS at x = 819 um, VDD at 836 um; east: VDD at 2,392 um,
VSS at 2,421 um), with a tap at both of its ends, and a Metal5 stub joins every slice power pin to the strap of its
net. The fifth tap of each net feeds the middle of the central region (VDD south and VSS north at x = 1,620 um).
Each tap is a pin shape of 16 x 10 um. The top's TopMetal1 straps and Metal5 stripes spread the current over the
central region, the bays and the south strip.

The requirement allows a static drop of 2% per rail at 1.25 times the heavier of the two workloads. Static drop is
proportional to the load, so the two levels together may drop 1.6% at the load that was simulated. The Tobago-LDPC
specification, section Power, shares this as 1.2% for the top and 0.4% for each slice, because a cell in a slice
sees the top's drop at the slice's pins plus the slice's own drop. The shares are the sign-off limits of the two
levels.

How the figures are made
------------------------

Sign-off solves the grid of each level at the typical corner (1.2 V) with ideal supplies at the level's pins and the
power of the workload's simulation. At the top level each slice is a load of its own run's power, drawn through its
pins. The slice is solved alone, fed at its inner-edge pins. Each run leaves the voltage at every instance terminal
(ir/VDD.voltage.csv and ir/VSS.voltage.csv) and the current in every grid segment (ir/VDD.current.csv and
ir/VSS.current.csv).

The tables and maps below are written by flow/ir_map.py from those files and from the runs' reports, power lists and
DEF files. The drop of a node is 1.2 V less its voltage on VDD and its voltage on VSS, and percentages are of 1.2 V.
The current of a tap is the sum of the currents in the grid segments that leave its pin shape, which are the
segments of the current file with one end on a TopMetal1 node inside the shape and the other end outside it. The
file gives magnitudes only. The taps are the net's only sources, though, so each of these segments carries current
out of the tap on VDD and into it on VSS, and the magnitudes add. The five taps of a net add up to the run's power
over 1.2 V (150.0 mA in the functional workload, 16.9 mA in shift), and the script stops if they differ from it by
more than 1%.

For the drop over both levels we add the top's worst drop and the slice's worst drop on the same rail. This bounds
the drop at any slice cell, wherever the two worst nodes lie. In the functional workload the top's worst node on
each rail is a slice's pins, so there the bound is the drop at that slice's worst cell. The sum times 1.25 is the
figure that the 2% limit applies to.

Functional workload
-------------------

The functional workload is four back-to-back long codewords decoded at eight iterations (bench run workload, seed
1), which is the full load of the requirement. At 180 mW it is the heavier workload, so its sums at 1.25 times the
load are the ones that the limit applies to.

.. list-table:: Power, functional workload
   :header-rows: 1

   * - level
     - power (mW)
   * - top level alone
     - 102.78
   * - u_slice0 (north-west)
     - 20.37
   * - u_slice1 (south-west)
     - 20.37
   * - u_slice2 (north-east)
     - 20.37
   * - u_slice3 (south-east)
     - 20.37
   * - total
     - 184.26

.. list-table:: Tap currents, functional workload
   :header-rows: 1

   * - net
     - edge
     - x (um)
     - current (mA)
     - share (%)
   * - VDD
     - south
     - 836
     - 36.99
     - 24
   * - VDD
     - south
     - 1660
     - 24.42
     - 16
   * - VDD
     - south
     - 2392
     - 34.53
     - 22
   * - VDD
     - north
     - 836
     - 30.29
     - 20
   * - VDD
     - north
     - 2392
     - 27.31
     - 18
   * - VDD
     - all
     -
     - 153.55
     - 100
   * - VSS
     - south
     - 819
     - 37.16
     - 24
   * - VSS
     - south
     - 2421
     - 35.12
     - 23
   * - VSS
     - north
     - 819
     - 32.89
     - 21
   * - VSS
     - north
     - 1610
     - 10.88
     - 7
   * - VSS
     - north
     - 2421
     - 37.50
     - 24
   * - VSS
     - all
     -
     - 153.55
     - 100

.. list-table:: Worst static drop, functional workload
   :header-rows: 1
   :widths: 10 6 8 8 8 8 52

   * - level
     - net
     - drop (mV)
     - drop (%)
     - share (%)
     - result
     - worst node (um)
   * - ldpc_dec
     - VDD
     - 11.51
     - 0.96
     - 1.2
     - met
     - (2086, 1637) 4 um from u_banks/u_odd4/g_512x64.u_macro, 602 um from the nearest VDD tap
   * - ldpc_dec
     - VSS
     - 13.34
     - 1.11
     - 1.2
     - met
     - (1665, 348) 24 um from u_banks/u_even3/g_512x64.u_macro, 830 um from the nearest VSS tap
   * - cn_slice
     - VDD
     - 3.32
     - 0.28
     - 0.4
     - met
     - (806, 788) at the far edge, 806 um from the fed (west) edge
   * - cn_slice
     - VSS
     - 3.64
     - 0.30
     - 0.4
     - met
     - (740, 913) 740 um from the fed (west) edge

.. list-table:: Both levels, functional workload (the heavier load)
   :header-rows: 1

   * - net
     - top (%)
     - slice (%)
     - sum (%)
     - sum x 1.25 (%)
     - limit (%)
     - result
   * - VDD
     - 0.96
     - 0.28
     - 1.24
     - 1.54
     - 2
     - met
   * - VSS
     - 1.11
     - 0.30
     - 1.42
     - 1.77
     - 2
     - met

The top level meets its 1.2% share on both rails, and the sums at 1.25 times the load stay under the 2% limit, at
1.54% on VDD and 1.77% on VSS. Each slice is fed from the taps at its own corner through the TopMetal1 straps beside
the slices' inner edges, so the worst nodes of the top now lie in the central region, between the middle banks.

.. figure:: images/ldpc_dec_ir_func.png
   :width: 640

   Static drop of the top level in the functional workload, VDD above and VSS below, from the sign-off run of layout
   r026. Each slice is labelled with the top's drop at its pins. Drawn by flow/ir_map.py (make ir-maps) from the
   run's voltage files.

Shift workload
--------------

The shift workload shifts random patterns through every scan chain with the five staggered shift clocks, in test
mode over the whole run (bench run shift_workload, seed 2). Its power is about a ninth of the functional load.

.. list-table:: Power, shift workload
   :header-rows: 1

   * - level
     - power (mW)
   * - top level alone
     - 8.02
   * - u_slice0 (north-west)
     - 3.31
   * - u_slice1 (south-west)
     - 3.31
   * - u_slice2 (north-east)
     - 3.31
   * - u_slice3 (south-east)
     - 3.31
   * - total
     - 21.25

.. list-table:: Tap currents, shift workload
   :header-rows: 1

   * - net
     - edge
     - x (um)
     - current (mA)
     - share (%)
   * - VDD
     - south
     - 836
     - 4.46
     - 25
   * - VDD
     - south
     - 1660
     - 2.20
     - 12
   * - VDD
     - south
     - 2392
     - 3.94
     - 22
   * - VDD
     - north
     - 836
     - 3.78
     - 21
   * - VDD
     - north
     - 2392
     - 3.34
     - 19
   * - VDD
     - all
     -
     - 17.71
     - 100
   * - VSS
     - south
     - 819
     - 4.45
     - 25
   * - VSS
     - south
     - 2421
     - 3.96
     - 22
   * - VSS
     - north
     - 819
     - 4.08
     - 23
   * - VSS
     - north
     - 1610
     - 0.94
     - 5
   * - VSS
     - north
     - 2421
     - 4.28
     - 24
   * - VSS
     - all
     -
     - 17.71
     - 100

.. list-table:: Worst static drop, shift workload
   :header-rows: 1
   :widths: 10 6 8 8 8 8 52

   * - level
     - net
     - drop (mV)
     - drop (%)
     - share (%)
     - result
     - worst node (um)
   * - ldpc_dec
     - VDD
     - 1.25
     - 0.10
     - 1.2
     - met
     - (1135, 533) 24 um from u_banks/u_even1/g_512x64.u_macro, 607 um from the nearest VDD tap
   * - ldpc_dec
     - VSS
     - 1.54
     - 0.13
     - 1.2
     - met
     - (822, 847) 12 um east of u_slice1 (south-west slice), 842 um from the nearest VSS tap
   * - cn_slice
     - VDD
     - 0.52
     - 0.04
     - 0.4
     - met
     - (733, 637) 733 um from the fed (west) edge
   * - cn_slice
     - VSS
     - 0.58
     - 0.05
     - 0.4
     - met
     - (395, 602) 395 um from the fed (west) edge

.. list-table:: Both levels, shift workload
   :header-rows: 1

   * - net
     - top (%)
     - slice (%)
     - sum (%)
     - sum x 1.25 (%)
     - limit (%)
     - result
   * - VDD
     - 0.10
     - 0.04
     - 0.15
     - 0.18
     - 2
     - met
   * - VSS
     - 0.13
     - 0.05
     - 0.18
     - 0.22
     - 2
     - met

Both levels meet their shares, and the sums at 1.25 times the shift load are far under 2%.

.. figure:: images/ldpc_dec_ir_shift.png
   :width: 640

   Static drop of the top level in the shift workload, VDD above and VSS below, from the sign-off run of layout r026.
   Each slice is labelled with the top's drop at its pins. Drawn by flow/ir_map.py (make ir-maps) from the run's
   voltage files.

History
-------

On layout r013 the top's functional drop was 1.33% on VDD and 1.66% on VSS, over its share, and with the slice the
rails reached 2.02% and 2.45% at 1.25 times the load. Its worst nodes were the slices' supply pins on their inner
edges, which drew their current through a few Metal5 stripes from taps up to 500 um away. The grid was redesigned
(the specification's section Power gives the derivation), and the figures above are those of layout r026.

Left out
--------

* Only the static drop at the typical corner is computed. Dynamic drop is not analysed, and current density is not
  judged.
* The power comes from a simulation without cell delays, so glitch power is left out of both workloads.
* The top's run gives a slice's pins one voltage, and the slice's own run feeds all of its pins at one ideal
  voltage. A drop that varies along a slice's inner edge is therefore seen by neither level.
* The chip's TopMetal2 straps down to the taps are outside this block and count in the chip's own share.
* A pixel of a map shows the worst terminal in its square of 5.4 um. A pixel without a terminal takes the mean of
  its neighbours, and the slices and SRAMs, which hold no terminal of the top level, are grey.

Remaking the figures
--------------------

``make ir-maps SIGNOFF_IR=FOLDER IR_RUN=NAME`` reads FOLDER/ldpc_dec-func, ldpc_dec-shift, cn_slice-func and
cn_slice-shift, writes the two maps into doc/images and prints the tables of this document, which it also writes to
build/ir/ir_tables.rst. FOLDER is build/signoff by default, where ``make signoff`` leaves its runs, and a folder named
signoff-NAME gives the run's name by itself. The shares come from the levels' limit files in signoff/. The target
fails when a folder or file is missing or cannot be read. It also fails when a rail's sum at 1.25 times the load is
over 2%, unless signoff/pending lists that miss under the key ir_levels. The tables above are its output for the
sign-off runs of layout r026 from the clean ``make signoff`` of commit c5a5f3d (the slice in them is r019's, which
r026 keeps), with the run's two PNG files.
