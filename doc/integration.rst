Integration notes
=================

Maesteg-SF is delivered as a full die with its pad ring. This chapter gives what the module board, the test system and chip integration need beyond :doc:`interface`: the hand-off views, the pinout, the supplies, the monitor abstract, the ring chain, the scan chains and the memory self-test.

Hand-off views
--------------

``make handoff``, run after ``make signoff``, writes the views of the final layout, the ECO stage ``7_eco``, into ``build/handoff`` and reads each one back. The views are the 130 MHz grade's: the constraints and timing models hold the core clock at 7.692 ns. The 115 MHz constraints of the functional and self-test modes are ``constraints/maesteg_115_func.sdc`` and ``constraints/maesteg_115_bist.sdc``, and the test modes' constraints serve both grades. Every check below is part of the target, which fails on any miss; the figures are those of the release 2.0 run r39 (``runs/r35_grade.rst``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
     - Checked against
   * - layout with seal ring and fill
     - ``maesteg.gds``
     - none
     - byte for byte the GDS that sign-off's DRC, LVS and antenna checks read; the kit's stricter antenna deck ran on it (:doc:`signoff`, Strict antenna deck)
   * - placed and routed design
     - ``maesteg.def``
     - none
     - byte for byte the ECO stage's DEF that sign-off reads; the pinout is written from it
   * - netlist
     - ``maesteg.v``
     - none
     - read and linked with the cells, pads, SRAMs and monitor at each corner: every instance of the layout except filler, cover and pad spacer cells, and all 58 ports
   * - netlist with supply pins
     - ``maesteg_pg.v``
     - none
     - ``scripts/check_pg_netlist.py``: the same instances and signal connections as ``maesteg.v``, only the ports ``IOVDD``, ``IOVSS``, ``VDD`` and ``VSS`` added, and every supply pin on its rail (``VDD``, ``VDD!`` and ``VDDARRAY!`` on ``VDD``, ``VSS`` and ``VSS!`` on ``VSS``, the pads' ``iovdd`` and ``iovss`` on ``IOVDD`` and ``IOVSS``); a cell with its ``VDD`` pin on ``VSS`` is rejected (``make check-supply-netlist-fails``)
   * - die abstract
     - ``maesteg.lef``
     - none
     - read with the technology LEF: the 2,640 um square outline, a shape for each of the 62 pins, and no pin shape under an obstruction
   * - parasitics
     - ``maesteg_CORNER.spef``
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
     - read at their corner with every driver that has loads annotated; equal to the parasitics that the sign-off run timed at that corner, apart from the date line and the escaping of names. One extraction with the kit's OpenRCX rules; the capacitance unit is 1.12, 1.0 and 0.88 pF. The nets between the bond pads and the pad cells carry no parasitics, as in sign-off's extraction
   * - timing model
     - ``maesteg_CORNER.lib``
     - the three corners, mode ``func``
     - written in a session with only its own corner loaded, from the SPEF of that corner and the ``func`` constraints without the board's driving cells; read at every corner with every port present, the corner's supply voltage, and a clock-to-output that falls from slow to typical to fast
   * - constraints
     - ``maesteg_MODE.sdc``
     - ``func``, ``shift``, ``capture``, ``bist``
     - read against the netlist at each corner with no query that matches nothing, and with the clocks of the mode (3, 1, 1 and 3)
   * - pinout
     - ``pinout.txt``
     - none
     - ``make check-pinout``: every pad on the side that :doc:`plan` gives it
   * - scan chain order
     - ``scan_order.txt``
     - ``shift``
     - ``scripts/scan_order.py`` traces every chain through ``maesteg.v`` from its scan output to its scan input, through pads, buffers, inverters and lock-up latches only, and holds its length and end flops to the chain record; a netlist with a chain cut is rejected (``make check-scan-order-fails``). The scan shift simulation of ``make signoff`` shifts a pattern through every chain of the same netlist

The timing model holds the die's ports at the ``func`` mode's clocks, with propagated clock trees. The test modes are given by their constraints and the netlist: a tester or a board that needs them times the netlist with the SPEF.

The monitor's views are in the repository, not in the hand-off: ``views/tdmon.lef`` and ``views/tdmon_CORNER.lib``, written by ``flow/tdmon_views.py`` (Monitor abstract, below).

Pinout
------

The die is 2,640 um square and carries 78 pads of 80 um, each with a bond pad of 70 um whose outer edge lies 59.5 um from the die edge. Pads are numbered on each side from the die's southwest corner, west to east on the north and south sides and south to north on the west and east sides. Supply pads carry the name of their net with a number in table order. Coordinates are the centres of the bond pads from the die's lower left corner.

The table is written by ``scripts/pinout.py --rst`` from the final DEF of run r24 (commit 0b7d3a9), which the release 1.0 run r27 (commit f39c7b2) rebuilt byte for byte; the ``pinout.txt`` of r27 and of the release 1.1 run r30 hold the same pads. ``make pinout`` writes the same table as plain text into the hand-off, and ``make check-pinout`` holds every pad to the side given in :doc:`plan`, Die and pad ring.

====================  =====  =====  ===================  =======  =======
Pad                   Side   Order  Cell                 x (um)   y (um)
====================  =====  =====  ===================  =======  =======
``fe_top0_data[0]``   north  1      sg13g2_IOPadIn       366.50   2545.50
``fe_top0_data[1]``   north  2      sg13g2_IOPadIn       478.50   2545.50
``fe_top0_data[2]``   north  3      sg13g2_IOPadIn       590.50   2545.50
``VDD1``              north  4      sg13g2_IOPadVdd      702.50   2545.50
``VSS1``              north  5      sg13g2_IOPadVss      815.50   2545.50
``fe_top0_data[3]``   north  6      sg13g2_IOPadIn       927.50   2545.50
``fe_top0_data[4]``   north  7      sg13g2_IOPadIn       1039.50  2545.50
``fe_top0_data[5]``   north  8      sg13g2_IOPadIn       1152.50  2545.50
``VDD2``              north  9      sg13g2_IOPadVdd      1264.50  2545.50
``VSS2``              north  10     sg13g2_IOPadVss      1376.50  2545.50
``fe_top1_data[0]``   north  11     sg13g2_IOPadIn       1488.50  2545.50
``fe_top1_data[1]``   north  12     sg13g2_IOPadIn       1601.50  2545.50
``fe_top1_data[2]``   north  13     sg13g2_IOPadIn       1713.50  2545.50
``IOVDD1``            north  14     sg13g2_IOPadIOVdd    1825.50  2545.50
``IOVSS1``            north  15     sg13g2_IOPadIOVss    1938.50  2545.50
``fe_top1_data[3]``   north  16     sg13g2_IOPadIn       2050.50  2545.50
``fe_top1_data[4]``   north  17     sg13g2_IOPadIn       2162.50  2545.50
``fe_top1_data[5]``   north  18     sg13g2_IOPadIn       2274.50  2545.50
``mon_vdd``           south  1      sg13g2_IOPadAnalog   358.50   94.50
``mon_out``           south  2      sg13g2_IOPadAnalog   454.50   94.50
``mon_vss``           south  3      sg13g2_IOPadAnalog   550.50   94.50
``fe_rowa0_data[0]``  south  4      sg13g2_IOPadIn       646.50   94.50
``VDD3``              south  5      sg13g2_IOPadVdd      743.50   94.50
``VSS3``              south  6      sg13g2_IOPadVss      839.50   94.50
``fe_rowa0_data[1]``  south  7      sg13g2_IOPadIn       935.50   94.50
``fe_rowa0_data[2]``  south  8      sg13g2_IOPadIn       1031.50  94.50
``fe_rowa0_data[3]``  south  9      sg13g2_IOPadIn       1128.50  94.50
``VDD4``              south  10     sg13g2_IOPadVdd      1224.50  94.50
``VSS4``              south  11     sg13g2_IOPadVss      1320.50  94.50
``fe_rowa0_data[4]``  south  12     sg13g2_IOPadIn       1416.50  94.50
``fe_rowa0_data[5]``  south  13     sg13g2_IOPadIn       1512.50  94.50
``fe_rowa1_data[0]``  south  14     sg13g2_IOPadIn       1609.50  94.50
``fe_rowa1_data[1]``  south  15     sg13g2_IOPadIn       1705.50  94.50
``IOVDD2``            south  16     sg13g2_IOPadIOVdd    1801.50  94.50
``IOVSS2``            south  17     sg13g2_IOPadIOVss    1897.50  94.50
``fe_rowa1_data[2]``  south  18     sg13g2_IOPadIn       1994.50  94.50
``fe_rowa1_data[3]``  south  19     sg13g2_IOPadIn       2090.50  94.50
``fe_rowa1_data[4]``  south  20     sg13g2_IOPadIn       2186.50  94.50
``fe_rowa1_data[5]``  south  21     sg13g2_IOPadIn       2282.50  94.50
``IOVSS3``            west   1      sg13g2_IOPadIOVss    94.50    353.50
``IOVDD3``            west   2      sg13g2_IOPadIOVdd    94.50    441.50
``test_mode``         west   3      sg13g2_IOPadIn       94.50    529.50
``scan_en``           west   4      sg13g2_IOPadIn       94.50    617.50
``ring_rst_n``        west   5      sg13g2_IOPadIn       94.50    705.50
``ring_clk``          west   6      sg13g2_IOPadIn       94.50    793.50
``ring_in``           west   7      sg13g2_IOPadIn       94.50    881.50
``ring_out``          west   8      sg13g2_IOPadOut4mA   94.50    969.50
``rst_n``             west   9      sg13g2_IOPadIn       94.50    1056.50
``fe_rowb0_data[0]``  west   10     sg13g2_IOPadIn       94.50    1144.50
``fe_rowb0_data[1]``  west   11     sg13g2_IOPadIn       94.50    1232.50
``VDD5``              west   12     sg13g2_IOPadVdd      94.50    1320.50
``VSS5``              west   13     sg13g2_IOPadVss      94.50    1408.50
``fe_rowb0_data[2]``  west   14     sg13g2_IOPadIn       94.50    1496.50
``fe_rowb0_data[3]``  west   15     sg13g2_IOPadIn       94.50    1584.50
``fe_rowb0_data[4]``  west   16     sg13g2_IOPadIn       94.50    1671.50
``fe_rowb0_data[5]``  west   17     sg13g2_IOPadIn       94.50    1759.50
``fe_rowb1_data[0]``  west   18     sg13g2_IOPadIn       94.50    1847.50
``fe_rowb1_data[1]``  west   19     sg13g2_IOPadIn       94.50    1935.50
``fe_rowb1_data[2]``  west   20     sg13g2_IOPadIn       94.50    2023.50
``fe_rowb1_data[3]``  west   21     sg13g2_IOPadIn       94.50    2111.50
``fe_rowb1_data[4]``  west   22     sg13g2_IOPadIn       94.50    2199.50
``fe_rowb1_data[5]``  west   23     sg13g2_IOPadIn       94.50    2287.50
``stub_data[0]``      east   1      sg13g2_IOPadOut16mA  2545.50  373.50
``stub_data[1]``      east   2      sg13g2_IOPadOut16mA  2545.50  499.50
``stub_data[2]``      east   3      sg13g2_IOPadOut16mA  2545.50  625.50
``stub_data[3]``      east   4      sg13g2_IOPadOut16mA  2545.50  752.50
``stub_data[4]``      east   5      sg13g2_IOPadOut16mA  2545.50  878.50
``stub_data[5]``      east   6      sg13g2_IOPadOut16mA  2545.50  1004.50
``stub_data[6]``      east   7      sg13g2_IOPadOut16mA  2545.50  1131.50
``VDD6``              east   8      sg13g2_IOPadVdd      2545.50  1257.50
``VSS6``              east   9      sg13g2_IOPadVss      2545.50  1383.50
``clk_core``          east   10     sg13g2_IOPadIn       2545.50  1509.50
``clk_xing``          east   11     sg13g2_IOPadIn       2545.50  1636.50
``stub_data[7]``      east   12     sg13g2_IOPadOut16mA  2545.50  1762.50
``stub_data[8]``      east   13     sg13g2_IOPadOut16mA  2545.50  1888.50
``stub_data[9]``      east   14     sg13g2_IOPadOut16mA  2545.50  2015.50
``IOVDD4``            east   15     sg13g2_IOPadIOVdd    2545.50  2141.50
``IOVSS4``            east   16     sg13g2_IOPadIOVss    2545.50  2267.50
====================  =====  =====  ===================  =======  =======

Inputs use ``sg13g2_IOPadIn``, ``stub_data`` uses ``sg13g2_IOPadOut16mA`` and ``ring_out`` uses ``sg13g2_IOPadOut4mA``. The monitor pads are ``sg13g2_IOPadAnalog``, with the pad side on the package pin and the resistor side on the monitor.

Supplies
--------

The core runs at 1.2 V from six VDD and six VSS pads, one pair at the middle of each side and a second pair at the west quarter point of the north and south sides, nearest the monitor keep-out. The I/O ring has one IOVDD and IOVSS pair on each side. The monitor's sensor runs from its own pads, ``mon_vdd`` and ``mon_vss``, which are not connected to the core grid. Its substrate and well ties share the core's substrate and are joined to core VDD and VSS.

Power
-----

The core draws its power almost all from the clock, so it depends on the clock rate far more than on the data. The figures below are at the fast corner (1.32 V, -40 C), where power is highest, on release 2.2's layout (run r56), for the 130 MHz grade and the 115 MHz part. The peak is the bench's workload over its traffic window, from the opening to the closing ``MARK`` record: a cluster on every port in every slot, the banks read in two of three cycles and the stub outputs switching most. That is the figure that sign-off's power goal and the supply checks take. The whole workload run adds the reset, the configuration over the ring and the drain. The memory self-test reads and writes all eleven macros through their BIST ports in every cycle of the test. The light case has clusters on each top port in 60% of slots and seeds on each bottom port in 50%.

.. list-table:: Core and pad power at the fast corner, mW
   :header-rows: 1

   * - Mode
     - 130 MHz
     - 115 MHz
   * - peak workload, traffic window (sign-off's figure)
     - 70.06
     - 61.92
   * - peak workload, whole run (``make power-report``)
     - 41.86
     - 37.67
   * - memory self-test, during the test
     - 44.48 (sign-off's figure)
     - 38.38 (whole run, ``make power-report``)
   * - light case, whole run
     - 40.82
     - not run
   * - scan shift at 25 MHz
     - 24.89
     - 24.89

.. list-table:: Static drop and current density at 1.25 times the power, worst item of each kind as a share of 70% of the LEF limit
   :header-rows: 1

   * - Item
     - traffic at 130 MHz
     - traffic at 115 MHz
     - self-test at 130 MHz
   * - drop, worst of VDD and VSS (limit 2%)
     - 0.76% (VDD; VSS 0.52%)
     - 0.67% (VDD; VSS 0.46%)
     - 0.66% (VDD; VSS 0.41%)
   * - Metal1 rail
     - 50.1%
     - 44.3%
     - 51.3%
   * - via
     - 14.4%
     - 12.7%
     - 10.9%
   * - strap
     - 17.9%
     - 15.8%
     - 13.3%
   * - core ring
     - 17.3%
     - 15.3%
     - 13.2%
   * - pad ring
     - 2.4%
     - 2.1%
     - 1.8%
   * - pad connection
     - 8.1%
     - 7.2%
     - 6.2%

The figures that are not sign-off's come from ``make power-report`` (``build/power/7_eco/summary.txt``), which agrees with sign-off within 0.02 mW on every run that both make. It counts time at an unknown level as time at zero, as sign-off's two-state runs do, so scan shift, whose chains hold unknown values until the first pattern has passed, reads lower than in the records of release 2.1. Of the peak, 16.46 mW is drawn by the pad cells, nearly all by the ten 16 mA stub outputs, and the rest by the core grid; the pads' own supply and the simultaneous switching of the stub outputs are not part of the supply check. The worst rail is the Metal1 rail beside the east clock pad under the register tree's root buffers and delay cells, the worst strap and pad connection feed the north VSS pad at the quarter point, and the via and ring items sit at the south VDD pad; none comes near its bar. Releases 2.1 and 2.0 drew 69.66 and 79.92 mW over the window at 130 MHz (runs r47 and r48), and their figures in the release records were taken over the whole run.

Monitor abstract
----------------

The temperature and dose monitor ``tdmon`` is the analog group's block. Its abstract is ``views/tdmon.lef`` with timing views ``views/tdmon_*.lib`` and the model ``views/tdmon_model.sv``, all generated by ``flow/tdmon_views.py`` from the keep-out size in ``flow/settings.tcl``. The block is a square of 393.12 um, a fifth of the core width, with its origin at its lower left corner. It is placed unrotated (R0) with that origin on the core's southwest corner, at (332.64, 332.64) um on the die. Positions below are from the block's origin, with die coordinates in parentheses.

.. list-table::
   :header-rows: 1

   * - Layer
     - Obstruction
     - Open to the top level
   * - Metal1, Metal3, Metal4, Metal5
     - the whole square
     -
   * - Metal2
     - the whole square above y = 2
     - the strip y 0 to 2 along the south edge, where the three analog pins lie
   * - TopMetal1
     - x 0 to 105.5, 119.5 to 180.5 and 194.5 to 393.12, full height
     - the two supply bars with 2 um beside each
   * - TopMetal2
     - none
     - the whole square, crossed by the core grid's straps

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - Layer
     - Shape (um)
   * - ``mon_vdd``
     - monitor supply, to its pad's resistor side
     - Metal2
     - x 41.965 to 43.965, y 0 to 2 (centre 375.605, 333.64)
   * - ``mon_out``
     - monitor output, to its pad's resistor side
     - Metal2
     - x 137.965 to 139.965, y 0 to 2 (centre 471.605, 333.64)
   * - ``mon_vss``
     - monitor ground, to its pad's resistor side
     - Metal2
     - x 233.965 to 235.965, y 0 to 2 (centre 567.605, 333.64)
   * - ``VDD``
     - core supply, substrate and well ties
     - TopMetal1
     - x 107.5 to 117.5, y 0 to 393.12 (x 440.14 to 450.14)
   * - ``VSS``
     - core ground, substrate and well ties
     - TopMetal1
     - x 182.5 to 192.5, y 0 to 393.12 (x 515.14 to 525.14)

The router reaches each analog pin on Metal2 from below the block, through the south edge. The core grid's TopMetal1 straps stop at the keep-out, so the two bars are fed only by TopVia2 arrays from the TopMetal2 straps of their own net that cross the square. Each array is 5 by 5 cuts of 0.9 um at a pitch of 1.96 um, on a 10 um square of both metals.

.. list-table::
   :header-rows: 1

   * - Bar
     - TopVia2 arrays (centres, um)
     - Cuts
     - Current at 70% of the limit
   * - ``VDD``
     - x 112.5, y 75, 225 and 375
     - 75
     - 525 mA
   * - ``VSS``
     - x 187.5, y 150 and 300
     - 50
     - 350 mA

These arrays are the ones that the final DEF of run r24 places in the special wiring of VDD and VSS inside the bars. The technology LEF gives TopVia2 a limit of 10 mA a cut (``DCCURRENTDENSITY AVERAGE 10``), read as a per-cut limit as the project's supply check reads it (the kit gives it for 105 C), so 70% allows 7 mA a cut and 175 mA an array. Note that the bar itself is the narrower path. TopMetal1 carries 15 mA/um, so 10 um of bar carries at most 105 mA at 70% past any point, and a load above that must be spread along the bar.

The flow's GDS carries only the abstract's pin shapes in the cell ``tdmon``, so that the grid's vias and the routed wires end on metal until the analog group's layout replaces the cell. The merged GDS must keep the following for DRC and LVS:

* the cell name ``tdmon``, its origin and outline, with every shape inside the 393.12 um square;
* the five pins at the shapes above, drawn on Metal2 (10/0) and TopMetal1 (126/0) with pin shapes on 10/2 and 126/2 and text labels ``mon_vdd``, ``mon_out``, ``mon_vss``, ``VDD`` and ``VSS`` on 10/25 and 126/25;
* no shape on TopMetal2 or TopVia2 anywhere in the cell, no TopMetal1 outside the obstructions and the two bars, and no Metal2 in the south strip apart from the pins;
* both bars continuous over the full height, because the vias land at different heights, and each joined inside the block to its substrate or well ties;
* ``mon_vdd`` and ``mon_vss`` apart from VDD and VSS, since they come from their own pads;
* density fill of its own, because the flow puts no fill in the keep-out.

For LVS the block's netlist must name the same five pins.

Register ring
-------------

The chips of a module are chained from ``ring_out`` of one to ``ring_in`` of the next, all on one ``ring_clk``. A frame passes a chip 32 ring cycles after it enters, and ``hop`` counts down by one at each chip, so the frame is executed by the chip that it reaches with ``hop`` at 0. A frame sent with ``hop`` *n* and read back at the end of the chain therefore shows ``ack`` set when the chip at position *n* executed it. ``rst_n`` sets both ``WIDTH`` fields to 0, so every window is empty and no stub is made until software opens them. After the release software loads both factor tables and the configuration while words are already accepted, and writes the ``WIDTH`` fields last. After ``ring_rst_n`` the first frame must start no earlier than the fourth ring edge after the release. A read for which ``rst_n`` is sampled low between its hand-over to the core and its parity bit comes back without ``ack`` and with the data that it was sent with, however short the pulse, so software reads again (:doc:`interface`, Register ring). On release 2.3 such a read could come back with ``ack`` and 0x0000, so a value read from a release 2.3 chip in the moments after a ``rst_n`` pulse is read twice.

A front-end port whose chip fails or sends noise is taken out of the data with ``FE_MASK`` (0x05), one bit a port in the order of ``FE_PARITY_PORTS`` (:doc:`interface`, Port mask). ``rst_n`` clears it, so every port is open after a chip reset, and it holds through the other resets and the memory self-test. A port is best masked while it sends empty words, since the order against a word in flight is free in the 8 ring cycles after the frame. ``FE_PARITY_PORTS`` tells which port to mask; its bit stays set until ``COUNTER_CLEAR``.

Scan
----

In test mode ``test_mode`` is high and every domain runs on ``clk_core``, which is then the scan clock of 25 MHz (40 ns). The ten chains are stitched by location after the first global placement, so their lengths belong to this layout, release 2.4's (runs r69 and r70), in which the ``FE_MASK`` registers are ordinary registers of the chains. Lock-up latches (24) join the parts of a chain that lie in different clock trees and add no shift cycle. Each chain ends at the output register of its ``stub_data`` bit. The hand-off's ``scan_order.txt`` lists every flop of every chain in shift order, with the number of inverting cells between the flop and the scan output, which the tester's patterns must allow for.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Length
     - Shifted out first
     - Shifted out last
   * - 0
     - ``fe_rowb0_data[0]``
     - ``stub_data[0]``
     - 455
     - ``u_core/u_stub_tx/stub_data[0]``
     - ``u_core/u_slot_timer/chip_reset_n``
   * - 1
     - ``fe_rowb0_data[1]``
     - ``stub_data[1]``
     - 455
     - ``u_core/u_stub_tx/stub_data[1]``
     - ``u_core/u_fe_rx_rowa0/parity_error``
   * - 2
     - ``fe_rowb0_data[2]``
     - ``stub_data[2]``
     - 455
     - ``u_core/u_stub_tx/stub_data[2]``
     - ``u_core/u_fe_rx_top0/word_xparity``
   * - 3
     - ``fe_rowb0_data[3]``
     - ``stub_data[3]``
     - 455
     - ``u_core/u_stub_tx/stub_data[3]``
     - ``u_core/u_fe_rx_top0/beat0[5]``
   * - 4
     - ``fe_rowb0_data[4]``
     - ``stub_data[4]``
     - 455
     - ``u_core/u_stub_tx/stub_data[4]``
     - ``u_core/u_fe_rx_top0/beat0[1]``
   * - 5
     - ``fe_rowb0_data[5]``
     - ``stub_data[5]``
     - 455
     - ``u_core/u_stub_tx/stub_data[5]``
     - ``u_core/u_fe_rx_top0/beat0[3]``
   * - 6
     - ``fe_rowb1_data[0]``
     - ``stub_data[6]``
     - 455
     - ``u_core/u_stub_tx/stub_data[6]``
     - ``u_core/u_fe_rx_top0/word_centroid[3]``
   * - 7
     - ``fe_rowb1_data[1]``
     - ``stub_data[7]``
     - 455
     - ``u_core/u_stub_tx/stub_data[7]``
     - ``u_core/u_fe_rx_top0/beat0[0]``
   * - 8
     - ``fe_rowb1_data[2]``
     - ``stub_data[8]``
     - 455
     - ``u_core/u_stub_tx/stub_data[8]``
     - ``u_core/u_fe_rx_top0/beat0[2]``
   * - 9
     - ``fe_rowb1_data[3]``
     - ``stub_data[9]``
     - 455
     - ``u_core/u_stub_tx/stub_data[9]``
     - ``u_core/u_fe_rx_top0/word_centroid[4]``

The flops are named by the register that they hold. Their instance names in the netlist carry the synthesis suffix, for example ``u_core/u_slot_timer/slot[0]$_SDFFE_PP1P_``. Every chain shifts towards its output and is non-inverting from pin to pin. The bit applied at the first shift edge therefore ends in the output register and is on ``stub_data[i]`` after the load, and the first flop of the chain holds the bit applied at the last edge. On unload the output register's bit is read before the first shift edge, and the chain's first flop comes out after length minus one edges. All chains shift together for 455 edges. A shorter chain, as in earlier releases, is given as many leading padding bits as it is short, which are shifted out and lost.

.. list-table::
   :header-rows: 1

   * - Step
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - ``ring_rst_n``
     - ``clk_core``
   * - set-up
     - 1
     - 1
     - 1
     - 1
     - held low
   * - load
     - 1
     - 1
     - 1
     - 1
     - 455 rising edges
   * - capture
     - 1
     - 0
     - 1
     - 1
     - one rising edge
   * - unload, with the next load
     - 1
     - 1
     - 1
     - 1
     - 455 rising edges

``test_mode`` is raised before the first edge and held through the whole test. In test mode the chip and ring resets are taken straight from ``rst_n`` and ``ring_rst_n``, bypassing their synchronizers, so both are held high throughout, because a low level clears the flops of their domains at once. ``clk_xing`` and ``ring_clk`` are not used and are held low. ``scan_en``, the scan inputs and the other inputs change between 2 ns and 16 ns after a rising edge of ``clk_core``, the budgets with which the shift and capture modes are timed. ``scan_en`` falls after the last load edge and rises again after the capture edge, each within the same window. Outputs are valid from 24 ns after the rising edge that launches them until the next rising edge, so ``stub_data`` is strobed in that window. A load or unload of 455 edges takes 18.2 us.

The scan shift testbench, which pushes 128 bits through every chain with these levels, passes on the final netlist of the release 2.0 run r39.

Memory self-test
----------------

The self-test is started and read over the ring with the registers of :doc:`interface`, Register map. A frame is 32 bits, sent most significant bit first: ``start`` (bit 31, always 1), ``hop`` (30:27), ``write`` (26), ``ack`` (25, sent as 0), ``address`` (24:17), ``data`` (16:1) and even parity over all 32 bits (0).

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Bits used
   * - ``CONTROL``
     - 0x01
     - [2] ``BIST_START``, written as 1 and read as 0
   * - ``STATUS``
     - 0x02
     - [1] ``BIST_BUSY``, [2] ``BIST_DONE``, [3] ``BIST_FAIL`` (any macro)
   * - ``BIST_FAIL``
     - 0x03
     - [10:0] one bit a macro with a miscompare
   * - ``BIST_PASS``
     - 0x04
     - [10:0] one bit a macro that finished without a miscompare

Macro bits 0 to 7 are the banks, bit 8 is ``u_stub_ram`` and bits 9 and 10 are ``u_factor_a`` and ``u_factor_b``. The frames for the chip at position 0 of the chain are given below. For the chip at position *n*, ``hop`` is *n* and the parity bit is recomputed.

.. list-table::
   :header-rows: 1

   * - Step
     - Frame
   * - start: write 0x0004 to ``CONTROL``
     - 0x84020008
   * - poll: read ``STATUS``
     - 0x80040000
   * - result: read ``BIST_PASS``
     - 0x80080000
   * - result: read ``BIST_FAIL``
     - 0x80060001

Before the start both ``WIDTH`` fields (``ROWA_WINDOW`` and ``ROWB_WINDOW``, bits 15:8) are written to 0, because the test leaves every macro holding zeros and zero factors would pass every candidate. The start write reaches the core no later than 8 ring cycles after its parity bit, and ``BIST_BUSY`` rises one core cycle later. From the next slot boundary the core domain is held in reset while March C- runs on every port of the eleven macros at the core clock, and ``BIST_DONE`` is set exactly 10,249 core cycles after that boundary, 78.8 us at 130 MHz and 89.1 us at 115 MHz. A ``STATUS`` read that returns ``BIST_DONE`` set and ``BIST_BUSY`` clear ends the wait. A good chip then reads 0x07FF in ``BIST_PASS`` and 0 in ``BIST_FAIL``, with ``STATUS.BIST_FAIL`` clear. The core leaves reset at the next slot boundary and accepts words 88 slots (4.06 us at 130 MHz) later, after which both factor tables are loaded again and the windows reopened. The self-test case of the testbench passes at 130 MHz on the final netlist of the release 2.0 run r39.

Spare cells
-----------

From release 1.1 the standard-cell area carries 24 clusters of 26 unused cells for metal-only changes (:doc:`plan`, Spare cells). Every spare cell is named ``spare_c``\ *NN*\ ``_``\ *cell*\ ``_``\ *n*, is FIXED and appears in the netlists, the DEF, the GDS and LVS as an ordinary cell. Its inputs are held by tie cells of its cluster, its outputs are open, and the spare flops are clocked by the register, crossing and ring trees. The unused ones are in no scan chain, and ``scan_order.txt`` does not list them. Release 2.0 lays the pool out anew and uses none of it. The flow's record ``build/flow/spare_cells.tsv`` gives each spare cell with its cluster, master, place and orientation.

A change made in metal alone must leave the base layers as they are. Release 1.2's port mask was such a change on release 1.1, and its build at 9ecf1ae compares the base layers of the two layouts (``make base-layers``).

Revision
--------

From release 2.3 ``REVISION`` (0x06) tells which layout a die carries (:doc:`interface`, Revision). It reads 0x4800 on release 2.4: ``BASE`` = 0x24 in bits 15:9 (major 2, minor 4) and ``METAL`` = 0 in bits 8:0. Release 2.3 reads 0x4600, and earlier releases read 0x0000 there.

.. list-table::
   :header-rows: 1

   * - Value
     - Meaning
   * - 0x0000 with ``ack`` set
     - release 2.2 or an earlier one; not told apart, and not to be run at 130 MHz unless the test record says so
   * - ``BASE`` = 0x23, ``METAL`` = 0
     - release 2.3 as built, whose ring may return a read cut by a short ``rst_n`` pulse with ``ack`` and 0x0000
   * - ``BASE`` = 0x24, ``METAL`` = 0
     - release 2.4 as built
   * - ``BASE`` = 0x24, ``METAL`` with *n* bits set
     - release 2.4 after *n* metal-only changes; the bit set by each tells the lowest layer that it changed
   * - another ``BASE``
     - a later all-layer release, ``METAL`` counting its own metal-only changes from 0

Software keeps the list of released layouts, with the grades that each was signed off for, and looks the value up after power-up. The grade itself is not in the chip, which has no fuse: it is told by the part's marking and its test record, and the register tells the layout alone.

``METAL`` has one bit for each of Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5, from bit 0. Each bit is a low tie, a high tie and a buffer in one row of a group of nine rows beside the register file (``u_core/u_reg_file/u_revision``, marked in the layout picture), with a join from the buffer's input to one tie that one shape of the bit's own layer decides. A metal-only change steps the register with ``flow/revision_step.tcl`` on its routed database, given the layers that the change touches (``TOUCHED``): the stage sets the bit of the lowest touched layer whose bit is clear, else the lowest clear bit, moves that join to the high tie and changes nothing else, and fails if more or other bits change or if any cell moves. The RTL side is the wrapper's ``DRAWN`` bit, with the model's ``REVISION_METAL``, as a patch in ``eco/`` (``eco/revision_trial.patch`` shows the form). ``make check-revision`` holds a layout's joins to those drawn at placement, and ``scripts/gds_xor.py`` holds the streamed layout's difference to the changed layers. Density fill keeps out of the group, so the fill of the changed layer stays as it was. The grid's layers above Metal5 have no bit, and a change of those alone also sets the lowest clear bit.

Speed grades
------------

From release 2.0 one die serves the 115 MHz part and the 130 MHz grade (:doc:`interface`, Speed grades). The layout is signed off under the limits of both, and the hand-off's constraints and timing models are the 130 MHz grade's. The two parts differ only in the clocks that the module board gives them, and ``ID`` reads 0x5AF1 on both, as on release 1.2, so the grade is told by the part's marking and its test record. From release 2.3 ``REVISION`` tells the layout (Revision), which lets software refuse a part whose layout was not signed off at 130 MHz, but not the grade.

Scan captures at the 25 MHz scan clock and the memory self-test exercises the macros and their comparators alone, so neither shows a logic path that is too slow for 7.692 ns. No transition-fault patterns are provided. A die is therefore screened for the 130 MHz grade by running the workload case of the testbench at ``clk_core`` = 130 MHz with the core supply at 1.08 V, comparing every stub word, before it is marked for that grade.
