Static IR drop
==============

Tobago-LDPC takes its supply at ten taps on TopMetal1, where the chip's TopMetal2 straps land on the north and south
edges of the central region. VDD has three taps on the south edge (x = 960, 1,660 and 2,260 um) and two on the north
edge (x = 1,260 and 1,960 um). VSS has two on the south edge (x = 1,310 and 1,910 um) and three on the north edge
(x = 1,010, 1,610 and 2,310 um). Each tap is a pin shape of 16 x 10 um. The top's TopMetal1 straps and Metal5 stripes
spread the current over the central region, the bays and the south strip. The slices' power pins are the ends of
their own Metal5 stripes on their inner edges, where the top's stripes abut them, so every slice draws its whole
current through the top's grid along its inner edge.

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
     - 98.80
   * - u_slice0 (north-west)
     - 20.29
   * - u_slice1 (south-west)
     - 20.29
   * - u_slice2 (north-east)
     - 20.29
   * - u_slice3 (south-east)
     - 20.29
   * - total
     - 179.98

.. list-table:: Tap currents, functional workload
   :header-rows: 1

   * - net
     - edge
     - x (um)
     - current (mA)
     - share (%)
   * - VDD
     - south
     - 960
     - 35.60
     - 24
   * - VDD
     - south
     - 1660
     - 19.03
     - 13
   * - VDD
     - south
     - 2260
     - 37.67
     - 25
   * - VDD
     - north
     - 1260
     - 28.50
     - 19
   * - VDD
     - north
     - 1960
     - 29.19
     - 19
   * - VDD
     - all
     -
     - 149.99
     - 100
   * - VSS
     - south
     - 1310
     - 35.29
     - 24
   * - VSS
     - south
     - 1910
     - 29.52
     - 20
   * - VSS
     - north
     - 1010
     - 32.33
     - 22
   * - VSS
     - north
     - 1610
     - 9.33
     - 6
   * - VSS
     - north
     - 2310
     - 43.51
     - 29
   * - VSS
     - all
     -
     - 149.98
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
     - 15.97
     - 1.33
     - 1.2
     - missed
     - (2431, 1697) the supply pins of u_slice2 (north-east slice), 657 um from the nearest VDD tap
   * - ldpc_dec
     - VSS
     - 19.91
     - 1.66
     - 1.2
     - missed
     - (809, 1697) the supply pins of u_slice0 (north-west slice), 500 um from the nearest VSS tap
   * - cn_slice
     - VDD
     - 3.45
     - 0.29
     - 0.4
     - met
     - (810, 909) at the far edge, 810 um from the fed (west) edge
   * - cn_slice
     - VSS
     - 3.64
     - 0.30
     - 0.4
     - met
     - (680, 837) 680 um from the fed (west) edge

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
     - 1.33
     - 0.29
     - 1.62
     - 2.02
     - 2
     - missed
   * - VSS
     - 1.66
     - 0.30
     - 1.96
     - 2.45
     - 2
     - missed

The top level misses its 1.2% share on both rails, and the sums at 1.25 times the load miss the 2% limit, by 0.02%
on VDD and 0.45% on VSS (see Open items). The taps do not share the current evenly: the north VSS tap at x = 1,610 um
carries 9.3 mA while its neighbour at 2,310 um carries 43.5 mA.

.. figure:: images/ldpc_dec_ir_func.png
   :width: 640

   Static drop of the top level in the functional workload, VDD above and VSS below, from sign-off run r013 (layout
   r013). Each slice is labelled with the top's drop at its pins. Drawn by flow/ir_map.py (make ir-maps) from the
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
     - 7.09
   * - u_slice0 (north-west)
     - 3.31
   * - u_slice1 (south-west)
     - 3.31
   * - u_slice2 (north-east)
     - 3.31
   * - u_slice3 (south-east)
     - 3.31
   * - total
     - 20.32

.. list-table:: Tap currents, shift workload
   :header-rows: 1

   * - net
     - edge
     - x (um)
     - current (mA)
     - share (%)
   * - VDD
     - south
     - 960
     - 4.64
     - 27
   * - VDD
     - south
     - 1660
     - 1.79
     - 11
   * - VDD
     - south
     - 2260
     - 4.51
     - 27
   * - VDD
     - north
     - 1260
     - 3.10
     - 18
   * - VDD
     - north
     - 1960
     - 2.89
     - 17
   * - VDD
     - all
     -
     - 16.93
     - 100
   * - VSS
     - south
     - 1310
     - 3.84
     - 23
   * - VSS
     - south
     - 1910
     - 2.83
     - 17
   * - VSS
     - north
     - 1010
     - 4.15
     - 24
   * - VSS
     - north
     - 1610
     - 0.86
     - 5
   * - VSS
     - north
     - 2310
     - 5.25
     - 31
   * - VSS
     - all
     -
     - 16.93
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
     - 2.19
     - 0.18
     - 1.2
     - met
     - (2431, 1697) the supply pins of u_slice2 (north-east slice), 657 um from the nearest VDD tap
   * - ldpc_dec
     - VSS
     - 3.27
     - 0.27
     - 1.2
     - met
     - (572, 23) 17 um south of u_slice1 (south-west slice), 738 um from the nearest VSS tap
   * - cn_slice
     - VDD
     - 0.53
     - 0.04
     - 0.4
     - met
     - (804, 614) at the far edge, 804 um from the fed (west) edge
   * - cn_slice
     - VSS
     - 0.58
     - 0.05
     - 0.4
     - met
     - (699, 618) 699 um from the fed (west) edge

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
     - 0.18
     - 0.04
     - 0.23
     - 0.28
     - 2
     - met
   * - VSS
     - 0.27
     - 0.05
     - 0.32
     - 0.40
     - 2
     - met

Both levels meet their shares, and the sums at 1.25 times the shift load are far under 2%. The top's worst VSS node
lies in the south strip under u_slice1, among the clock trunk's buffers.

.. figure:: images/ldpc_dec_ir_shift.png
   :width: 640

   Static drop of the top level in the shift workload, VDD above and VSS below, from sign-off run r013 (layout r013).
   Each slice is labelled with the top's drop at its pins. Drawn by flow/ir_map.py (make ir-maps) from the run's
   voltage files.

Open items
----------

The top level's functional drop, 1.33% on VDD and 1.66% on VSS, is over its 1.2% share, and with the slice's 0.29%
and 0.30% the rails reach 2.02% and 2.45% at 1.25 times the load, over the 2% limit. This is open. The worst nodes
are the slices' supply pins on their inner edges. On VSS they are those of the two west slices (19.9 mV at
u_slice0 and 19.4 mV at u_slice1), and on VDD those of the north slices (16.0 mV at u_slice2 and 15.4 mV at
u_slice0). The top's grid is being redesigned, and this document will be remade from the sign-off runs of the new
layout. The r013 sign-off runs judged the top against its earlier share of 1.0%, and the tables here use the shares
that are locked now.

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
sign-off runs of layout r013, with the run's two PNG files.
