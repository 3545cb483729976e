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
over 1.2 V (149.0 mA in the functional workload, 17.3 mA in shift), and the script stops if they differ from it by
more than 1%.

For the drop over both levels we add the top's worst drop and the slice's worst drop on the same rail. This bounds
the drop at any slice cell, wherever the two worst nodes lie. In the functional workload the top's worst node on
each rail is a slice's pins, so there the bound is the drop at that slice's worst cell. The sum times 1.25 is the
figure that the 2% limit applies to.

Functional workload
-------------------

The functional workload is four back-to-back long codewords decoded at eight iterations (bench run workload, seed
1), which is the full load of the requirement. At 179 mW it is the heavier workload, so its sums at 1.25 times the
load are the ones that the limit applies to.

.. list-table:: Power, functional workload
   :header-rows: 1

   * - level
     - power (mW)
   * - top level alone
     - 94.88
   * - u_slice0 (north-west)
     - 20.56
   * - u_slice1 (south-west)
     - 20.56
   * - u_slice2 (north-east)
     - 20.56
   * - u_slice3 (south-east)
     - 20.56
   * - total
     - 177.11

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
     - 35.56
     - 24
   * - VDD
     - south
     - 1660
     - 22.97
     - 16
   * - VDD
     - south
     - 2392
     - 33.20
     - 22
   * - VDD
     - north
     - 836
     - 29.33
     - 20
   * - VDD
     - north
     - 2392
     - 26.52
     - 18
   * - VDD
     - all
     -
     - 147.58
     - 100
   * - VSS
     - south
     - 819
     - 35.51
     - 24
   * - VSS
     - south
     - 2421
     - 33.55
     - 23
   * - VSS
     - north
     - 819
     - 31.73
     - 21
   * - VSS
     - north
     - 1610
     - 10.70
     - 7
   * - VSS
     - north
     - 2421
     - 36.11
     - 24
   * - VSS
     - all
     -
     - 147.60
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
     - 10.97
     - 0.91
     - 1.2
     - met
     - (2086, 2090) 4 um from u_banks/u_odd4/g_512x64.u_macro, 313 um from the nearest VDD tap
   * - ldpc_dec
     - VSS
     - 12.54
     - 1.05
     - 1.2
     - met
     - (1137, 2109) 22 um from u_banks/u_odd1/g_512x64.u_macro, 321 um from the nearest VSS tap
   * - cn_slice
     - VDD
     - 3.38
     - 0.28
     - 0.4
     - met
     - (663, 788) 663 um from the fed (west) edge
   * - cn_slice
     - VSS
     - 3.61
     - 0.30
     - 0.4
     - met
     - (701, 913) 701 um from the fed (west) edge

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
     - 0.91
     - 0.28
     - 1.20
     - 1.49
     - 2
     - met
   * - VSS
     - 1.05
     - 0.30
     - 1.35
     - 1.68
     - 2
     - met

The top level meets its 1.2% share on both rails, and the sums at 1.25 times the load stay under the 2% limit, at
1.49% on VDD and 1.68% on VSS. Each slice is fed from the taps at its own corner through the TopMetal1 straps beside
the slices' inner edges, so the worst nodes of the top now lie in the central region, beside the odd bank's macros.

.. figure:: images/ldpc_dec_ir_func.png
   :width: 640

   Static drop of the top level in the functional workload, VDD above and VSS below, from the sign-off run of layout
   r040. Each slice is labelled with the top's drop at its pins. Drawn by flow/ir_map.py (make ir-maps) from the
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
     - 7.02
   * - u_slice0 (north-west)
     - 3.36
   * - u_slice1 (south-west)
     - 3.36
   * - u_slice2 (north-east)
     - 3.36
   * - u_slice3 (south-east)
     - 3.36
   * - total
     - 20.45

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
     - 4.29
     - 25
   * - VDD
     - south
     - 1660
     - 1.94
     - 11
   * - VDD
     - south
     - 2392
     - 3.83
     - 23
   * - VDD
     - north
     - 836
     - 3.69
     - 22
   * - VDD
     - north
     - 2392
     - 3.29
     - 19
   * - VDD
     - all
     -
     - 17.04
     - 100
   * - VSS
     - south
     - 819
     - 4.28
     - 25
   * - VSS
     - south
     - 2421
     - 3.82
     - 22
   * - VSS
     - north
     - 819
     - 3.97
     - 23
   * - VSS
     - north
     - 1610
     - 0.81
     - 5
   * - VSS
     - north
     - 2421
     - 4.16
     - 24
   * - VSS
     - all
     -
     - 17.04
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
     - 1.67
     - 0.14
     - 1.2
     - met
     - (1127, 646) 32 um from u_banks/u_even1/g_512x64.u_macro, 704 um from the nearest VDD tap
   * - ldpc_dec
     - VSS
     - 1.83
     - 0.15
     - 1.2
     - met
     - (1026, 650) 5 um from u_banks/u_even0/g_512x64.u_macro, 678 um from the nearest VSS tap
   * - cn_slice
     - VDD
     - 0.55
     - 0.05
     - 0.4
     - met
     - (803, 622) at the far edge, 803 um from the fed (west) edge
   * - cn_slice
     - VSS
     - 0.58
     - 0.05
     - 0.4
     - met
     - (631, 617) 631 um from the fed (west) edge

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
     - 0.14
     - 0.05
     - 0.19
     - 0.23
     - 2
     - met
   * - VSS
     - 0.15
     - 0.05
     - 0.20
     - 0.25
     - 2
     - met

Both levels meet their shares, and the sums at 1.25 times the shift load are far under 2%.

.. figure:: images/ldpc_dec_ir_shift.png
   :width: 640

   Static drop of the top level in the shift workload, VDD above and VSS below, from the sign-off run of layout r040.
   Each slice is labelled with the top's drop at its pins. Drawn by flow/ir_map.py (make ir-maps) from the run's
   voltage files.

History
-------

On layout r013 the top's functional drop was 1.33% on VDD and 1.66% on VSS, over its share, and with the slice the
rails reached 2.02% and 2.45% at 1.25 times the load. Its worst nodes were the slices' supply pins on their inner
edges, which drew their current through a few Metal5 stripes from taps up to 500 um away. The grid was redesigned
(the specification's section Power gives the derivation), and the figures above are those of layout r040.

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
sign-off runs of layout r040 from the clean ``make signoff`` of commit 7c84b65, with the run's two PNG files.
