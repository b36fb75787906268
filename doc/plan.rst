Maesteg-SF design plan
======================

Maesteg-SF is the stub finder of one tracker endcap module. Two front-end chips read the top sensor, whose full-length strips sit at a small stereo angle, and four read the bottom sensor, which is split into rows A and B along the strip. The chip stores the top-sensor clusters of the last 64 crossings, searches a window of top clusters for every bottom-sensor cluster, and sends the best two stubs of each crossing through a FIFO, one 20-bit stub every two crossings. It is one die in IHP SG13G2 with a pad ring, laid out flat as the level ``maesteg``. The ports, word formats, registers and rules that can be seen from outside are given in :doc:`interface`. This chapter gives the structure, the clocking, the floorplan and the budgets behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``fe_rx`` (6)
     - crossing
     - two-beat capture at the pad, parity check, acceptance, hand-over to the core
   * - ``slot_timer``
     - crossing
     - slot phase, slot and crossing counters, resets applied at slot boundaries, acceptance delay
   * - ``top_writer``
     - core
     - SEC-DED encode, bank writes on port A, clear after reset, write-only scrubber
   * - ``seed_queue``
     - core
     - 16 seeds in crossing order, drops of seeds too old or beyond the depth
   * - ``search_issue``
     - core
     - window start and width, bank read addresses on port B, factor table read, crossbar rotation
   * - ``read_crossbar``
     - core
     - capture registers at every bank output, rotation of eight banks into *P* lanes
   * - ``cand_lane`` (*P*)
     - core
     - SEC-DED correction, stamp check, crossing point, clip, bend, scaling, pT window
   * - ``best_two``
     - core
     - *P*-to-2 reduction and the one-cycle merge with the best two of each crossing of the slot
   * - ``stub_fifo``
     - core
     - 256-entry FIFO on ``u_stub_ram``, age discard, full drop, one stub each slot
   * - ``stub_tx``
     - crossing
     - two-beat stub output and idle word
   * - ``mbist``
     - core
     - March C- on both ports of every macro, pass and fail per macro
   * - ``ring_if``
     - ring
     - ring frames and the handshake into the core
   * - ``reg_file``
     - core
     - configuration and status registers, counters, factor table port
   * - ``clock_reset``
     - all
     - test clock muxes, reset bypasses, ring and handshake reset synchronizers and clock gates, each behind its wrapper

The SRAM macros sit behind wrappers that tie ``A_DLY`` and ``B_DLY`` to 1, set every bit mask and put the BIST ports under ``mbist``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_bank0`` to ``u_bank7``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - port A writes, scrubs and clears, port B reads for the search
   * - ``u_stub_ram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - port A writes stubs, port B reads them
   * - ``u_factor_a``, ``u_factor_b``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - read when a search starts, written from the ring

Search width
------------

``GROUPS_PER_CYCLE`` (*P*) sets the number of lanes and the width of the crossbar. A window of *W* half-strips that starts at offset *o* within a group of eight spans ceil((*o* + *W*)/8) groups. The worst offset is 7, so the window fits in *P* groups at every alignment when 7 + *W* <= 8\ *P*, which is *W* <= 8\ *P* - 7. The peak workload uses that width, and a wider window takes more than one cycle and is the design's contention case.

A slot brings up to four seeds and lasts six core cycles. With windows that fit, the four searches take four cycles, so two cycles of each slot stay free and the queue never grows.

*P* was set from the first synthesis of the whole chip at each accepted value, to come nearest the planned 30,000 placed instances. The first placement at *P* = 5 held 1.19 times the synthesized standard cells, and that ratio gives the placed estimate.

.. list-table::
   :header-rows: 1

   * - *P*
     - Registers
     - Standard cells
     - Placed estimate
   * - 3
     - 4,200
     - 23,138
     - 27,500
   * - 4
     - 4,385
     - 25,113
     - 29,900
   * - 5
     - 4,570
     - 26,995
     - 32,100
   * - 6
     - 4,755
     - 28,805
     - 34,300

The chip is built with *P* = 4, whose widest one-cycle window is 25 half-strips. The synthesized count is above the 19,800 cells that the plan estimated for *P* = 5, mostly in flip-flops (every flip-flop of the kit has a reset, and the scan twin is larger) and in the write queue of ``best_two``.

Latency budget
--------------

The budget runs in core cycles from the capture edge *C*\ :sub:`k` of the slot's second beat. Ten crossings are 30 core cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Core edges after *C*\ :sub:`k`
   * - hand-over to the core, parity, encode
     - 1 to 2
   * - bank writes on port A (two clusters can fall in one bank)
     - 3 to 4
   * - four searches started, one a cycle
     - 5 to 8
   * - bank read and capture, crossbar, correction, crossing and clip, scaling and window, reduction and merge
     - search start + 1 to + 8
   * - best stub of crossing 2\ *k* - 2 written (first seeds end at + 6)
     - 15
   * - head read for output slot *k* + 3, launched at *C*\ :sub:`k` + 18
     - 16 to 17
   * - beat 1 of that stub ends
     - 24 (8 crossings)
   * - best stub of crossing 2\ *k* - 1 written, sent in slot *k* + 4
     - 17, 30 (10 crossings)

The first crossing of a slot closes after its own seeds, so its best stub is written at edge 15, two cycles before the second crossing's and three cycles before its own output slot starts. The FIFO reader sees every stub written by the second edge before a slot starts, so a crossing with three seeds still makes its slot, and the later crossing's stub still leaves by cycle 30. No stage can be added, because the one-cycle merge and the output slot are fixed.

Read-path budget
----------------

At the slow corner a bank's read data arrives 6.56 to 6.70 ns after its clock (Liberty of ``RM_IHPSG13_2P_512x32_c2_bm_bist`` at 1.08 V and 125 C). With the 8.695 ns period, 0.261 ns of setup uncertainty and the 5% late derate on the worst output (7.04 ns), 1.40 ns remain for the capture register's setup, the wire from the pin and the early derate on the capture clock. The capture registers therefore sit at the bank pins with no logic in front of them, and the crossbar has the next cycle to itself. Placement alone leaves this path about 0.3 ns short (run r10), so the clock tree clocks the banks about 0.5 ns ahead of their capture registers. That advance is taken from every path into the banks: the search's port-B addresses (4.2 ns of logic), the top writer's port-A writes and the BIST command, which is registered beside each macro for that reason, while the macros' inputs need up to 1.4 ns of setup. The FIFO (5.3 ns) and the factor tables (5.0 ns) leave more.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
   * - ``core_clk``
     - ``clk_core``
     - 8.695 ns
     - func, bist
   * - ``xing_clk``
     - ``clk_xing``
     - 26.085 ns (3 x 8.695)
     - func, bist
   * - ``ring_clk``
     - ``ring_clk``
     - 100 ns
     - func, bist
   * - ``scan_clk``
     - ``clk_core``
     - 40 ns
     - shift, capture

The crossing period is derived in the constraints as three core periods from one value, since any other ratio leaves the timer a window of a few picoseconds between the two clocks. The 0.5 ns alignment between ``clk_core`` and ``clk_xing`` is added as inter-clock uncertainty in both directions, and paths between them are timed as synchronous over one core period. Setup uncertainty is 3% of each period and hold uncertainty 50 ps. The stub output delay of 14.085 ns is derived from the same period (26.085 - 12).

The ring domain reaches the core only through four-phase handshakes with two-flop synchronizers. The held address and data are qualified by the synchronized request, and the bound on those paths is one core period. The ring's half of the handshake has a reset of its own (Release 2.4).

Clock trees
^^^^^^^^^^^

``clk_core`` drives three buffers beside its pad: the bank branch, which carries only the macros' clock pins, the register tree, and the clock pins of the BIST clock gate and the two test clock muxes, behind which the BIST, crossing and ring trees start. Each tree is built alone and then matched to the register tree with delay cells at its root, and the bank branch is held ahead of the registers by the lead that the read-path budget asks for. The ECO keeps every cell of the trees in place. The figures below are the final trees of run r30 (``make clock-trees``), with sign-off's extraction, in the functional mode, the spare flops included. Insertion delay is the mean arrival of the rising edge at the clock pins, from the clock pad's input, and skew is the spread from the earliest to the latest pin. Lock-up latches are left out, since only scan data passes them.

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock pins
     - Insertion at slow
     - Skew at slow
     - Insertion at fast
     - Skew at fast
   * - register tree (``core_clk``)
     - 3,778
     - 2.933 ns
     - 0.159 ns
     - 1.237 ns
     - 0.101 ns
   * - bank branch (SRAM clock pins)
     - 20
     - 1.619 ns
     - 0.307 ns
     - 0.717 ns
     - 0.189 ns
   * - behind the BIST clock gate
     - 562
     - 2.810 ns
     - 0.119 ns
     - 1.173 ns
     - 0.059 ns
   * - crossing tree (``xing_clk``)
     - 148
     - 2.850 ns
     - 0.036 ns
     - 1.233 ns
     - 0.027 ns
   * - ring tree (``ring_clk``)
     - 105
     - 2.905 ns
     - 0.014 ns
     - 1.218 ns
     - 0.007 ns

The banks lead the register tree by 1.314 ns at the slow corner and 0.520 ns at the fast one, since the lead is made of cell delay. The crossing tree's mean arrival is 0.083 ns ahead of the register tree's at the slow corner and 0.004 ns ahead at the fast one. At the registers on both sides of the paths between the core and crossing clocks, the worst setup path from a ``core_clk`` register to ``xing_clk`` (into ``stub_tx``) sees the capture clock 0.058 ns before the launch clock at slow (slack +1.520 ns), and the worst from ``xing_clk`` to ``core_clk`` (into ``reg_file``) sees it 0.087 ns after (slack +1.054 ns); for hold the spreads are 0.140 ns and 0.085 ns. The chip's worst setup path, +1.004 ns at slow in sign-off, runs from the FIFO's read port on the bank branch into ``stub_tx``, whose clock arrives 1.305 ns after the FIFO's. These on-chip differences come on top of the 0.5 ns alignment of the two clocks at the board, which the constraints hold as inter-clock uncertainty.

Resets
------

``rst_n`` is timed as an input on ``xing_clk`` with the front-end budget. It is sampled by a crossing-domain register, and the core takes its reset from the crossing domain, so the release always falls on a known slot edge. A two-flop synchronizer would release on one of two crossing edges depending on 2 ns of board timing and swap the beats of every front-end word. ``ring_rst_n`` resets the ring domain through a reset synchronizer. The ring's half of the core handshake is reset by either reset, asserted at once and released through a reset synchronizer on the ring clock (Release 2.4). The core-alone and crossing-alone resets and the BIST hold are applied by the crossing domain at slot boundaries.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
     - Timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - functional clocks, port budgets, ring crossings bounded
   * - ``bist``
     - as ``func``, BIST select held at 1
     - functional clocks through the BIST ports of the macros
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - 25 MHz scan clock through every chain, 16 ns port budgets
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` free (tester input)
     - 25 MHz scan clock on every functional and scan path, without the asynchronous exceptions of ``func``, and ``scan_en`` to every scan flop and clock gate with the tester's 16 ns and 2 ns

In test mode every domain runs on ``clk_core``. A ring register that feeds a core register is then a synchronous path, and its capture cycle must meet hold like any other, which the ``capture`` mode checks. Of the two test modes only ``shift`` holds ``scan_en`` by case analysis. In ``capture`` it is timed as a tester input on ``scan_clk``, so the change from shift to capture and back, through the ``scan_en`` buffer tree to the scan flops (4,550 in release 2.4) and the clock gates' test enables, is checked for setup and hold at every corner.

Die and pad ring
----------------

The die carries 78 pads: 55 signal pads, the monitor's 3 analog pads, 6 VDD and 6 VSS core supply pads and one IOVDD and IOVSS pair on each side. From the die edge inwards the seal ring takes about 40 um, the bond pads 70 um and the I/O cells 180 um. With about 50 um for the core ring and the escape from the pads, the planned core of 2,020 um gave a die of 2,700 um. The core frozen at RTL freeze is 1,965.60 um and the die 2,640 um. The bond pads start 59.5 um from the die edge, which keeps their openings 25.2 um from the kit's seal ring, the distance that the kit recommends for wedge bonding, and the I/O cells start at 129.5 um. The I/O row between the corner cells is then 2,640 - 2 x 129.5 - 2 x 180 = 2,021 um, room for 25 pads of 80 um, and the busiest side (west, 23 pads) uses 1,840 um of it. That leaves 23.14 um between the I/O cells and the core for the core ring: two rings of 3.75 um, 5 um apart, the inner one 7 um outside the core, and 3.64 um to the I/O cells.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Signals
   * - north
     - 18
     - ``fe_top0_data``, ``fe_top1_data``, core supply pairs at the middle and the west quarter point, I/O pair
   * - south
     - 21
     - ``fe_rowa0_data``, ``fe_rowa1_data``, ``mon_vdd``, ``mon_out``, ``mon_vss`` beside the keep-out, core supply pairs at the middle and the west quarter point, I/O pair
   * - west
     - 23
     - ``fe_rowb0_data``, ``fe_rowb1_data``, ``ring_clk``, ``ring_in``, ``ring_out``, ``ring_rst_n``, ``rst_n``, ``scan_en``, ``test_mode``, core supply pair at the middle, I/O pair
   * - east
     - 16
     - ``stub_data``, ``clk_core``, ``clk_xing``, core supply pair at the middle, I/O pair

The stub outputs drive 10 pF within 12 ns. A 4 mA pad needs up to 9.9 ns for that load at the slow corner, which leaves too little for the clock tree and the output register, so the stub pads are 16 mA cells.

Utilization
-----------

Utilization is the area of the standard cells without fill plus that of every macro, the monitor included, over the core area, which is the figure that sign-off reports.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um\ :sup:`2`)
   * - eight banks, 685.49 x 219.77 um each
     - 1,205,201
   * - FIFO, 702.83 x 136.97 um
     - 96,267
   * - two factor tables, 236.80 x 118.78 um each
     - 56,254
   * - monitor keep-out, (1,965.60/5)\ :sup:`2`
     - 154,543
   * - macros together
     - 1,512,265

The planned 2,020 um core left about 600,000 um\ :sup:`2` for standard cells at 52%. The outline was fixed at RTL freeze from the placed cell area of the freeze netlist, 509,669 um\ :sup:`2` (run r10), by solving (SRAMs + cells) / core = 0.52 - 1/25, since the keep-out is a twenty-fifth of the core. That gives 1,972 um, and the nearest multiple of 30.24 um (a whole number of sites and rows) is 1,965.60 um. The placed utilization on that outline is 52.2% (run r11).

Floorplan
---------

The eight banks fill the north part of the core in two columns of four, banks 0, 2, 4 and 6 in the west column and 1, 3, 5 and 7 in the east. Their pin edges face two horizontal channels of about 130 um, one between rows 1 and 2 and one between rows 3 and 4, with rows 1 and 3 unflipped and rows 2 and 4 mirrored. The capture registers and BIST comparators sit in those channels. A vertical spine of about 350 um between the columns holds the crossbar and the lanes, so every bank lies within about 800 um of a lane and no signal has to cross a bank. Two columns of 685 um and the spine take 1,720 um of the 2,020 um core width, and four rows of 220 um with two channels take about 1,140 um of its height.

The top-sensor inputs enter at the north end of the spine along a 40 um strip above the banks. Row A input logic lies along the south edge, and row B input logic, the ring and the BIST control along the west edge above the keep-out. The seed queue, the search issue and the two tables sit below the spine, and ``best_two`` with the FIFO in the southeast beside the stub pads. In the placed design the front-end receivers' registers, the register file and the ring interface lie around the south end of the spine, next to the logic that they feed, rather than beside their pads. The FIFO is not rotated, because its Metal4 supply pins would then run parallel to the Metal5 straps.

The keep-out is a square a fifth of the core width on a side at the southwest corner of the core, empty through TopMetal1. It holds the abstract of the temperature and dose monitor ``tdmon``, whose three pads sit beside it on the south side.

Power grid
----------

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps across the banks' Metal4 supply pins, TopMetal1 and TopMetal2, fed from the twelve core supply pads. Only TopMetal2 crosses the keep-out, so the southwest quarter is fed over TopMetal2 from the west middle and south quarter pads, and the strap pitch there is set by the drop. The drop limit is 1.6% of the supply at the peak workload's power, which is 2% at 1.25 times that power because static drop is linear in current. Current density in every strap, via and pad connection at 1.25 times the peak current must stay under 70% of the technology LEF's limit. The kit gives these limits at 105 C and no rule to carry them to 125 C (:doc:`signoff`, Supply grid).

The peak workload's power is taken at the fast corner (1.32 V, -40 C), because the supply current is highest there. On the layout of run r19 the workload drew 46.3 mW at the fast corner, 37.7 mW at the typical one and 30.5 mW at the slow one, which is 35.1, 31.4 and 28.3 mA. The drop in millivolts and the current in every strap and via follow the current, so they are largest at the fast corner, while the drop as a share of the supply was 0.49% at the fast corner and 0.50% at the slow one, both far inside the 1.6%. The current density limits are the LEF's values whatever the corner of the power, which is the safe combination.

Test
----

Scan replaces every register but the synchronizers' first stages and stitches ten chains by location after the first global placement. Spare flops are left out of the chains (Spare cells). The scan inputs share ten front-end input pads and the scan outputs are ``stub_data[9:0]``, whose output registers end the chains. Clock gates take ``scan_en`` as their test enable. ``mbist`` runs March C- on both ports of all eleven macros at 115 MHz and reports pass and fail per macro over the ring.

Spare cells
-----------

The base layers carry a pool of unused cells, so that a small fix or a late functional change can be made in the metal and via layers alone. Late changes in this design land in the register file, the ring interface, the front-end input logic and the status counters. A typical one adds a few bits of a 16-bit configuration or status register with their write decode, a compare against a register, a counter step, or gating on a few data paths. The pool is sized for that.

Mix and count
^^^^^^^^^^^^^

The pool is made of identical clusters. One cluster holds the cells below, in three rows, 33.6 x 11.34 um.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Use in a change
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - register bits, the design's own scan flop with asynchronous reset
   * - ``sg13g2_mux2_1``
     - 2
     - write enable of a register bit, data select
   * - ``sg13g2_xor2_1``
     - 2
     - compare, counter step
   * - ``sg13g2_nand2_1``
     - 2
     - write decode, gating
   * - ``sg13g2_nor2_1``
     - 2
     - decode, gating, reduction of a compare
   * - ``sg13g2_a21o_1``
     - 1
     - AND-OR
   * - ``sg13g2_a21oi_1``
     - 1
     - AND-OR-invert
   * - ``sg13g2_o21ai_1``
     - 1
     - OR-AND-invert (the library has no non-inverting OR-AND gate)
   * - ``sg13g2_inv_2``
     - 2
     - polarity
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
     - drive of a long change wire
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold repair of a change path, the design's own hold cell
   * - ``sg13g2_antennanp``
     - 2
     - antenna diodes for long change wires, which a metal-only change cannot add
   * - ``sg13g2_tielo``
     - 5
     - hold the inputs low, at most 8 each, the library's fanout limit
   * - ``sg13g2_tiehi``
     - 1
     - holds the two resets inactive

A cluster builds two register bits with their write enable and decode, or a two-bit compare, or a two-bit counter step. On the release 1.1 layout (run r30) the eight clusters within 350 um of the register file's cells hold 12 flops on the register tree, and the ten within 500 um hold 16, enough for one more 16-bit register. The tie nets also give a change its constants. With 24 clusters the pool is 624 cells and 8,666 um\ :sup:`2`, 1.9% of the placed instances of release 1.0 (33,710) and 0.22 points of utilization.

Placement
^^^^^^^^^

The clusters are placed and fixed in the floorplan stage, before global placement. Their places come from a query of the floorplan:

1. A grid of 5 x 5 points at a pitch of a fifth of the core side (393.12 um) covers the core, starting half a pitch in from its corner.
2. Four more points lie on the half-offset grid inside the outline of the two factor tables grown by half a pitch. The placer puts the register file, the ring interface, the slot timer and the front-end receivers' registers around the south end of the spine (runs r24 to r29), so this zone holds the change-prone logic.
3. Each point takes the legal place nearest to it within half a pitch. A place is legal when the cluster's three rows exist under it, it lies inside the core, and it keeps clear of every macro and of the monitor's keep-out with their 10 um halo, of the capture regions, of the blockage between the back-to-back bank rows, of other clusters, and of a pin strip of half a channel (65 um) in front of the edge that holds a macro's signal pins.
4. A point without a legal place is dropped. These are the keep-out's own point and four points over the middle of the bank columns, whose channels are capture regions.

That leaves 20 grid clusters and 4 in the zone of the change-prone logic. Clusters over the bank columns move to the west and east strips beside the banks, to the top strip and to the spine. On the trial placement of run r29 the farthest functional standard cells are the read-data capture registers and buffers in the middle of the lower bank channel, 569 um (Manhattan) from the nearest cluster, and half of all cells lie within 167 um of one. The cells of the register file are within 210 um, the ring interface within 183 um, the front-end receivers within 296 um and the slot timer within 152 um. The bound held by the spare-cell check is 600 um.

Ties, clocks and test
^^^^^^^^^^^^^^^^^^^^^

Every input of a spare cell but a flop's clock is on a tie net of its own cluster, never on a rail or a functional net. The resets are held inactive by the cluster's ``sg13g2_tiehi``, and every other input, the antenna diodes' included, is held low. Outputs are left open. The tie cells' outputs have diffusion, and a tie net stays inside its cluster, so no tie net can break an antenna rule.

The spare flops hang on the clock trees, so that a change that uses one finds a balanced clock at it, where a clock wire routed by hand in metal would have to be matched to a tree. In the floorplan their clock pins are joined to the clock pad's net. The tree stage splits that net into the bank branch, the register tree and the gated and muxed trees, and a spare flop goes to the register tree like every register. In each zone cluster the second flop is joined instead to the output of the crossing clock mux west of the core's centre line, where the front-end receivers and the slot timer lie, and to the output of the ring clock mux east of it, beside the ring interface. The register tree thus carries 44 spare flops, and the crossing and ring trees 2 each. A change in the crossing or ring domain uses those, and a bit of such a domain must never be built from a flop of the register tree. The release record gives the trees' skew and the clock power with the spare flops on them.

Spare flops are scan flops with their scan input and scan enable tied low. Scan replacement runs before the pool is placed, and the stitch leaves every ``spare_c`` instance out, so the ten chains keep their lengths and the scan check counts the 4,541 chained flops without them. A change that uses a spare flop may stitch it into a chain only next to a flop of the same clock tree, because the pool has no lock-up latch. That chain grows by one, and the new count becomes that release's scan figure.

A change wire of up to 600 um into a small gate input can break the antenna ratio, and a metal-only change cannot add a diode. It uses the router's layer changes or the cluster's two ``sg13g2_antennanp`` cells.

Keeping them
^^^^^^^^^^^^

Every spare cell is named ``spare_c``\ *NN*\ ``_``\ *cell*\ ``_``\ *n* and placed as FIXED. The tie cells, the gates and the tie nets are marked dont-touch in the floorplan, and the flops from the tree stage on, since the tree builder must first reconnect their clock pins. Repair, the ECO stage and the filler cells therefore never size, move or remove them, and the metal and active fill of the GDS keeps to the free sites. The spare cells drive nothing, so they add no compare point, and the equivalence of the netlist with the RTL is proved with them in. LVS compares them as ordinary cells of the netlist.

The spare-cell check (``make check-spares``) holds the final DEF and netlist to this section. A later change lists the spare cells that it uses, so that the check leaves them out, and renames nothing, since the equivalence checks pair registers by function. The base-layer comparison (``make base-layers``) lists the layers in which two GDS files of the die differ, base layers apart from metal and via layers.

Release 1.2: front-end port mask
--------------------------------

Release 1.2 adds ``FE_MASK`` (:doc:`interface`, Port mask), so that a module whose front-end chip fails or sends noise goes on with the other ports. The change is made in the metal and via layers alone, on the routed database of release 1.1, from the spare cells of that release. No cell is added, moved, sized or removed, filler cells included, and the base layers of the 1.2 GDS are those of 1.1.

RTL
^^^

The frozen RTL, tests and scripts of release 1.1 stay as they are. The change is the patch ``eco/fe_mask.patch``, which ``make`` applies to a copy of the sources in ``build/eco/src``. In the RTL it touches the units that own the function:

* ``reg_file`` holds ``fe_mask[5:0]`` at address 0x05, written by a ring write and cleared by the chip reset like the other configuration registers, and returns it on a read.
* ``fe_rx`` takes the port's mask bit and uses ``accept & ~mask`` where it used ``accept``, for both ``word_valid`` and ``parity_error``. A masked port's word therefore reaches the core as an empty word with good parity at the capture edge, and the counters, bank writer and seed queue see nothing of it.
* ``maesteg_core`` wires the six bits.

The mask register is on the core clock and the receivers on the crossing clock. The path is timed as synchronous with the 0.5 ns alignment uncertainty of every core-to-crossing path, and no exception is added.

Netlist change
^^^^^^^^^^^^^^

Synthesis gave the receivers one shared net for capture-and-accept, in both polarities, through a buffer tree. The ECO cuts that tree at its 11 loads, each in the cone of one receiver register, and feeds each port's loads from a gate that holds the signal inactive while the port's mask bit is set. This is the RTL's ``accept & ~mask`` exactly, because the shared net enters each cone only as capture-and-accept. The write decode joins the ring command's address, the register file's write and read strobes and new gates for address 0x05. The read-back enters in front of the D pins of ``response_data[5:0]``, whose value at an unlisted address is 0.

The frozen netlist has generated net names, so ``scripts/eco_nets.py`` finds each net that the change joins by the function that it computes, from the truth tables of the ring command, the handshake and the slot timer's registers, and fails when a net is missing or a load of the shared tree reaches another register. The cells are chosen in ``flow/eco_fe_mask.tcl`` by instance name:

.. list-table::
   :header-rows: 1

   * - Bit, port
     - Register, write select
     - Read-back
     - Hold delay
     - Mask gates at the receivers
   * - 0, ``top0``
     - ``spare_c10_sdfrbpq_1_0``, ``spare_c10_mux2_1_0``
     - ``spare_c10_a21o_1_0``
     - ``spare_c13_dlygate4sd3_1_0``
     - ``spare_c13_nor2_1_0``
   * - 1, ``top1``
     - ``spare_c10_sdfrbpq_1_1``, ``spare_c10_mux2_1_1``
     - ``spare_c06_a21o_1_0``
     - ``spare_c10_dlygate4sd3_1_0``
     - ``spare_c13_a21o_1_0`` (inverted polarity only)
   * - 2, ``rowa0``
     - ``spare_c06_sdfrbpq_1_0``, ``spare_c06_mux2_1_0``
     - ``spare_c23_mux2_1_1``
     - ``spare_c06_dlygate4sd3_1_0``
     - ``spare_c10_nor2_1_0``, ``spare_c10_inv_2_0``
   * - 3, ``rowa1``
     - ``spare_c06_sdfrbpq_1_1``, ``spare_c06_mux2_1_1``
     - ``spare_c22_a21o_1_0``
     - ``spare_c21_dlygate4sd3_1_0``
     - ``spare_c10_nor2_1_1``, ``spare_c10_inv_2_1``
   * - 4, ``rowb0``
     - ``spare_c23_sdfrbpq_1_0``, ``spare_c23_mux2_1_0``
     - ``spare_c23_a21o_1_0``
     - ``spare_c23_dlygate4sd3_1_0``
     - ``spare_c10_a21oi_1_0``, ``spare_c10_nand2_1_0``
   * - 5, ``rowb1``
     - ``spare_c22_sdfrbpq_1_0``, ``spare_c22_mux2_1_0``
     - ``spare_c22_mux2_1_1``
     - ``spare_c22_dlygate4sd3_1_0``
     - ``spare_c10_o21ai_1_0``, ``spare_c10_nand2_1_1``

The decode of address 0x05 uses ``spare_c23_nor2_1_0`` (bits 7:3 zero), ``spare_c23_nand2_1_0`` and ``spare_c23_nor2_1_1`` (bits 2:0 are 101) and ``spare_c23_nand2_1_1``, and the write and read selects ``spare_c06_nor2_1_0`` and ``spare_c06_nor2_1_1``. That is 40 cells from six clusters (c06, c10, c13, c21, c22 and c23), 6.4% of the pool of 624, and 584 stay spare.

Each used input leaves its tie net, and the released tie cells stay in place with fewer loads or none. The gates that need a constant (an ``a21oi`` or ``o21ai`` used as a NOR, a ``nand2`` used as an inverter, an ``a21o`` used as an OR) take their cluster's ``sg13g2_tiehi`` net. Each mask register takes the chip reset from the nearest of the nets that carry it, which ``scripts/eco_nets.py`` finds by function (the registered ``rst_n``, or ``rst_n`` itself in test mode), among those with room under the fanout limit of 8. The gates sit where the cells are: the registers between the register file and the receivers, the read-back beside ``response_data``, the rows' mask gates in cluster c10 beside the receivers' registers, and the top ports' gates in cluster c13, north of them and nearer their loads.

Clocks and scan
^^^^^^^^^^^^^^^

Every mask register is a spare flop of the register tree, the tree of ``reg_file`` itself (:doc:`design_review`, P1), so the clock trees keep their cells, places and sinks. The six registers join the scan chains. Left out, they would load from their D inputs in every shift cycle, whose write select comes from the shifting ring command, and reach the capture cycle in an unknown state that blocks the receivers' cones (:doc:`design_review`, M1). The ECO stage therefore cuts, for each cluster's registers, the chain link between the two chained registers of the register tree nearest to it, and puts the cluster's registers between them, with the scan enable of the register that follows. No lock-up latch is needed between registers of one tree (P4). Three chains grow, chain 5 by two flops, chain 6 by one and chain 7 by three, to 4,547 chained flops, and ``scripts/eco_chains.py`` writes release 1.2's chain record by tracing every chain through the ECO's netlist.

Timing, hold and antennas
^^^^^^^^^^^^^^^^^^^^^^^^^

The longest new wires run about 700 um, between the register file's area and the receivers (the mask bits of ``top0`` and ``top1``, the read select), into the inputs of 1x cells, within their 300 fF limit. The write decode is a ring-to-core path under the 8.695 ns bound, and a mask path into the receivers has one core period, as every core-to-crossing path has. Hold is the concern. A core-to-crossing path must be 0.55 ns longer than the clock skew at the fast corner, and the short mask paths missed that by up to 0.075 ns in a first trial. Each port's mask therefore passes a ``sg13g2_dlygate4sd3_1`` of the pool on its way to the gates. The register's own write and read-back paths stay on the core tree and need no delay. The router's antenna check runs on the new wires; a violation fails the stage, and a long wire would get a cluster's ``sg13g2_antennanp`` (:doc:`design_review`, P5), since a metal-only change cannot add a diode.

Layout
^^^^^^

The ECO stage (``flow/eco_fe_mask.tcl``) reads release 1.1's routed database, makes the netlist edits with the database's own commands, removes the wires of every net whose pins changed, and routes them with incremental global routing and detailed routing in Metal1 to Metal5. It runs no placement, repair or fill command, records every cell's master, place and orientation before the change and fails if any differs after it, and writes the list of the used cells for ``check-spares --used``. The GDS takes release 1.1's Activ and GatPoly fill as it is and draws the metal fill of Metal1 to Metal5 anew around the new wires. The masks that change are Metal1 to Metal5 and Via1 to Via4; TopVia1, TopMetal1, TopVia2 and TopMetal2 stay as they are. The ECO's own sign-off configuration (``signoff/maesteg_eco.toml``) holds the same limits, and its ``[frozen]`` table holds the base layers, placement, ports, pins, outline and clock trees to release 1.1's database, with the grid layers above Metal5 unchanged.

Rebuilding
^^^^^^^^^^

Release 1.2 was built by ``make signoff`` at its release commit, 9ecf1ae: release 1.1 from that checkout, whose RTL and flow for that release were unchanged, then the ECO on its database, held to a record of the base's hashes so that a changed kit or tool could not pass a different base off as release 1.1's. Release 1.1 is ``make signoff-1v1`` at that commit or ``make signoff`` at 636c3b6, and release 1.0 is ``make signoff`` at 448d59b. From release 2.0 the change is part of the sources, and the patch and the ECO's scripts are no longer in the tree.

Release 2.0: 130 MHz grade
--------------------------

Release 2.0 is a faster speed grade of the same chip. The die, pad ring, pinout, supply grid, keep-out, monitor abstract and function (release 1.2's, with ``FE_MASK``) stay, and the core is laid out anew with the core clock at 130 MHz. It is a new set of base layers with a fresh spare pool, and the same layout is signed off under the grade's limits (``signoff/maesteg_g130.toml``) and under the specification's 115 MHz limits (``signoff/maesteg.toml``). The port-mask change is now part of the sources, and releases 1.2, 1.1 and 1.0 are rebuilt from their release commits.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
   * - ``core_clk``
     - 7.692 ns (130 MHz)
     - 0.231 ns
   * - ``xing_clk``
     - 23.076 ns (3 x 7.692)
     - 0.693 ns, plus the 0.5 ns alignment between the two clocks
   * - ``ring_clk``
     - 100 ns
     - 3.0 ns
   * - ``scan_clk``
     - 40 ns (shift and capture)
     - 1.2 ns

The mode constraints take the core period from their top file: ``maesteg_MODE.sdc`` sets 7.692 ns and is read by synthesis, the layout flow and the grade's sign-off, and ``maesteg_115_func.sdc`` and ``maesteg_115_bist.sdc`` set 8.695 ns. Every other figure follows from the period as before: the crossing clock is three core periods, the stub output delay is 23.076 - 12 = 11.076 ns, and the ring handshakes are bounded by one core period. The latency of 10 crossings, one seed a core cycle, the one-cycle best-two loop and the size of every unit stay.

Budget by path class
^^^^^^^^^^^^^^^^^^^^

The trial layout (run r35) is release 1.2's floorplan and flow with the constraints at 7.692 ns, taken through routing and the ECO stage. Its worst path of each class at the slow corner, with sign-off's extraction and the 5% derates, is below (``make path-classes``).

.. list-table::
   :header-rows: 1

   * - Class
     - What sets the budget
     - Slack in r35
   * - bank read into its capture registers
     - 7.04 ns to read data (6.70 ns in Liberty, late derate) and 0.32 ns of scan flop setup against 7.461 ns and the bank lead
     - +0.187 ns
   * - paths into the banks (address, write, BIST data)
     - up to 1.4 ns of macro input setup and the bank lead come off the cycle
     - +0.447 ns
   * - FIFO write enable from the crossing domain
     - the bank lead and the crossing-to-core uncertainty (the 0.5 ns alignment and 3% of the core period, 0.731 ns) come off the cycle
     - +0.199 ns
   * - FIFO read into ``stub_tx``
     - 5.25 ns to read data and one core period to the crossing edge, less the core-to-crossing uncertainty (the 0.5 ns alignment and 3% of the crossing period, 1.193 ns), plus the bank lead
     - +0.975 ns
   * - crossbar into the lanes
     - one cycle from the capture registers
     - +0.812 ns
   * - best-two loop
     - one cycle for reduction and merge, by the latency budget
     - +0.747 ns
   * - BIST comparators
     - one cycle from the capture registers to ``fail``
     - +0.978 ns
   * - factor tables
     - 4.99 ns to read data against the same lead
     - +2.550 ns
   * - search issue
     - one cycle from the seed queue's head
     - +1.050 ns
   * - ring crossings
     - 7.692 ns from the held command or response to the synchronized side
     - +1.459 ns
   * - front-end inputs
     - 13 ns of input delay in a 23.076 ns crossing
     - +5.973 ns
   * - stub outputs
     - 11.076 ns of output delay and the 10 pF board load
     - +2.432 ns

The trial meets 130 MHz with +0.187 ns at slow, and hold with +0.405 ns at slow and +0.135 ns at fast. Its worst path shows where the margin goes. Bank 4's comparator capture registers (``u_cmp_bank4/captured``) were placed at the bank's east end, up to 291 um from the read data pins in the middle of the pin edge, and design repair put six buffers into that wire in front of the pin's 64 fF limit. They cost 0.94 ns of the 1.13 ns that the budget leaves for the wire and the capture multiplexer.

Bank lead and register tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The banks' clock leads the registers', which turns the bank read's shortfall into margin. In r35 the bank branch reaches the macros' clock pins at 1.42 to 1.96 ns at slow, and the register tree reaches its 3,790 pins at 2.90 ns from the east clock pad, because delay cells at its root hold it 1.3 ns behind the banks' mean. The tree's own insertion is 1.83 ns. The 5% derates act on the unshared part of both clock paths, below the clock pad, which is 2.2 ns of the register tree and 1.15 ns of the bank branch, and cost a bank read about 0.17 ns. Every nanosecond of lead is taken from the paths into the banks and the FIFO and given to their read paths, and the reads and the FIFO's write enable bind at the same lead, within 12 ps of each other. The lead is therefore held at 1.3 ns. Because the bank branch spreads over 0.54 ns, the lead differs from bank to bank, and each bank's worst read is reported on its own.

In the release layout (run r39) the register tree's mean arrival at slow is 3.050 ns. Each bank's lead is that less its clock pins' arrival, and its worst read is from ``make path-classes``:

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead at slow, port A / port B
     - Worst read at slow
   * - bank 0
     - 1.313 / 1.313 ns
     - +0.570 ns
   * - bank 1
     - 1.061 / 1.061 ns
     - +0.198 ns
   * - bank 2
     - 1.306 / 1.229 ns
     - +0.212 ns
   * - bank 3
     - 1.174 / 1.195 ns
     - +0.205 ns
   * - bank 4
     - 1.275 / 1.249 ns
     - +0.232 ns
   * - bank 5
     - 1.216 / 1.216 ns
     - +0.249 ns
   * - bank 6
     - 1.272 / 1.354 ns
     - +0.338 ns
   * - bank 7
     - 1.201 / 1.183 ns
     - +0.399 ns
   * - FIFO
     - 1.403 / 1.404 ns
     - +0.835 ns (into ``stub_tx``)

Bank 1, at the end of the branch with the least lead, has the worst read, and its margin sets the grade's.

Attempt on the read wire
^^^^^^^^^^^^^^^^^^^^^^^^

The trial's worst read suggested two changes, tried together in run r36: the comparator capture registers of each bank joined its capture region, the half channel in front of its pin edge that holds its crossbar capture registers (``flow/capture_regions.tcl``), and the lead dropped to 1.0 ns, which the paths into the banks would gain once the reads had their 0.94 ns back. The region spans the whole 685 um pin edge and now held 64 registers a bank, and design repair again strung buffers into the read data, seven on bank 7's ``B_DOUT[15]`` (:doc:`design_review`, G1). The bank reads fell to -1.126 ns at global route and -0.506 ns after the ECO stage, and the paths into the banks to -0.010 ns. Both changes were taken back, and the release layout is built with the trial's placement and lead, which meet the grade.

The budget leaves room to spare in every class but the bank reads and the FIFO's write enable, so no RTL change is made. Should a later layout miss, the fixes in turn are a capture region bounded to the span of each bank's read pins, the placement of the lane and crossbar registers, and retiming in the RTL within the latency budget.

Power and supply
^^^^^^^^^^^^^^^^

Power is nearly all dynamic and scales with the clock. Release 1.2's peak workload drew 47.92 mW at the fast corner at 115 MHz (run r34), so about 54 mW is expected at 130 MHz. The drop scales with it, from 0.41% to about 0.47% at the peak, and the worst current-density segment from 29.6% to about 33.5% at 1.25 times the peak, against 1.6% and 70%. The grid is kept as it is. The own supply check runs at 1.25 times the 130 MHz peak, from the power that sign-off takes from the bench at 7.692 ns.

The release layout (run r39) drew 52.80 mW, with a drop of 0.57% at the peak. Its worst current-density item, a Metal1 rail at 51.8% of the bar, is not a scaled figure of release 1.2's: it lies under the register tree's root buffer, the bank branch's and the tap root and the register tree's eight delay cells, which the new placement put within 15 um of each other beside the east clock pad.

Test and spares
^^^^^^^^^^^^^^^

Scan is inserted and stitched as before, and the mask registers are now ordinary registers of the RTL, so the chains are rebuilt by location. Scan shift stays at 25 MHz and BIST runs at the core clock, 130 MHz. The spare pool keeps its clusters and mix, every input tied, and none is used.

Release 2.1: power
------------------

Release 2.1 recovers power on release 2.0's die, pad ring, pinout, supply grid, keep-out, monitor abstract and function, with the same testbench, and the layout is again signed off under the grade's limits and the 115 MHz limits. The grade's limits now hold the peak workload at 130 MHz at the fast corner to ``power_mw`` at most 47.5 mW, a tenth below release 2.0's 52.80 mW (run r39).

Where the power goes
^^^^^^^^^^^^^^^^^^^^

``make power-report`` (``flow/power_report.tcl``, ``mk/power.mk``) simulates the netlist of a layout stage on four runs, counts every net's toggles and time at one from the dump (``scripts/vcd_activity.cpp``), and reports the power at the fast corner by group and unit, with each net's activity on all its pins. On release 2.0's final layout with sign-off's extraction it gives 52.787 mW at the peak, against the 52.80 mW that sign-off measured, so the breakdown below is the goal's figure taken apart. Groups are found by query: pads and macros by their library, the clock network by walking each clock forward from its port to the clock pins (through buffers, the data inputs of the clock muxes and the clock input of clock gates), registers by cell, and logic by the unit whose registers, macro inputs or output pads it feeds. ``build/power/7_eco/summary.txt`` has the whole table; the excerpts in ``runs/r41_power.rst`` are of run r39.

.. list-table:: Release 2.0 (run r39) at the fast corner, mW
   :header-rows: 1

   * - Group
     - Peak (workload, 130 MHz)
     - Memory self-test (130 MHz)
     - Light case (random, 130 MHz)
     - Scan shift (25 MHz)
   * - Registers
     - 24.25
     - 26.34
     - 24.04
     - 9.55
   * - Clock network
     - 11.66
     - 12.99
     - 11.66
     - 3.03
   * - Macros
     - 8.73
     - 9.09
     - 8.22
     - 12.49
   * - Pads
     - 5.96
     - 3.86
     - 4.96
     - 2.07
   * - Logic
     - 2.18
     - 1.52
     - 2.46
     - 2.61
   * - Total
     - 52.79
     - 53.80
     - 51.33
     - 29.74

Sign-off takes the goal's figure over the whole workload run, 100.7 us at 7.692 ns, of which the bench's measurement window of traffic is 18.8 us (54.65 to 73.48 us). The ring's set-up before it and its counter read-out after it draw nearly as much, because power barely follows the data. The light case is the bench's random case: clusters on each top port in 60% of slots and seeds on each bottom port in 50%, against every slot in the workload. It draws 97% of the peak, and the memory self-test draws 2% more than the peak over its whole run.

About two thirds of the peak (68%) is the clock reaching registers: 4,622 flip-flops at 5.2 uW each take 24.25 mW, nearly all of it internal power at their clock pins, and the clock network that drives them another 11.66 mW, whether or not a register's value changes. The registers by unit at the peak: seed queue 5.58 mW, best-two 4.83, lanes 4.51, search issue 2.84, register file 2.17, crossbar capture 1.45, top writer 1.02, FIFO 0.93 and 0.92 mW in the rest. Of the clock network, the register tree's 527 leaf buffers draw 7.50 mW, its 98 inner buffers 2.49 mW, its eight delay cells 0.08 mW and its root 0.03 mW. The bank branch draws 1.01 mW, the crossing, ring and BIST trees 0.43 mW together (the BIST tree is stopped outside the self-test), and the three ``sg13g2_buf_16`` roots of the register tree, bank branch and tap branch 0.17 mW.

Each bank's write port is enabled in 36 to 37% of cycles (0.91 to 0.98 mW a bank): the scrub writes every bank in two of the six cycles of a slot and the hits take the rest, and both are function. Read ports are enabled in 12% of cycles on banks 0, 1, 6 and 7 and never on banks 2 to 5 at the peak (0.09 mW a port), and the factor tables and the FIFO's macro take 0.09 mW together. The pads' 5.96 mW are nearly all the ten 16 mA stub data outputs, set by the pinout and the data.

Cuts
^^^^

A register whose RTL loads it on a condition can stop its clock on the other cycles behind a clock gate (``rtl/clock_gate.sv``, the kit's integrated gate, opened by ``scan_en`` for shift), which saves the register's clock-pin power and the leaf buffers behind the gate. Such a gate keeps the register's cycle behaviour, so the equivalence checker can prove the gated design against release 2.0's RTL. The cuts, by their estimate at the peak and in the order tried:

.. list-table::
   :header-rows: 1
   :widths: 22 10 40 28

   * - Cut
     - Estimate
     - Cost
     - Order
   * - Seed queue: a gate for each of the 16 entries (41 bits, written at most four times a slot), for the capture stage (loaded in phase 0) and for the search-order stage (phase 1)
     - -5.5 mW
     - 18 gates; the entry gate's enable is the entry's write decode, two levels of logic from registers; no change of timing class
     - first, with the register file
   * - Register file: one gate for the configuration registers (ring writes only) and one for each of the ten counters (cycles with an increment or a clear)
     - -2.1 mW
     - 11 gates; the counters' enables are on the increment paths from the datapath, which end in the register file with several ns to spare
     - first
   * - Best-two write queue: a gate for each of the 16 entries (30 bits, at most three written a cycle)
     - -3.0 mW
     - 16 gates; the enable is the write decode of the push, behind the one-cycle best-two loop but not in it
     - second
   * - Crossbar capture registers clocked only in the cycle after their bank's read
     - -1.5 mW
     - changes what the capture registers hold between reads (the bank's output holds its last read, which the checker cannot see inside the macro); the bench and gate-level runs stand in
     - third, only if the first two miss
   * - Lanes and search issue: data stages loaded only when their valid is set
     - -3 to -5 mW
     - changes the data registers' values on invalid cycles; enables on the lanes' paths at 130 MHz
     - fourth, only if needed
   * - Clock tree: fewer or weaker root cells; the register tree's delay cells
     - under 0.3 mW
     - the three ``sg13g2_buf_16`` roots draw 0.17 mW and the register tree's eight delay cells 0.08 mW, against 11.7 mW for the whole network; the leaf buffers drive eight sinks each, the kit's fanout limit
     - not tried
   * - Macro enables
     - none
     - the write ports' enables are the scrub and the hits, both function; the read ports are enabled only on reads that the search uses, and the self-test ports are already off in functional mode
     - not tried
   * - Operand isolation in the crossbar and lanes; downsizing; hold buffers
     - under 0.5 mW
     - sign-off does not count glitches, the logic draws 2.2 mW in all and the layout's added buffers are in it
     - not tried

The first two cuts are expected to bring the peak to about 45 mW. Each is judged on a clock-tree stage run (``make power-report POWER_STAGE=3_cts``) against release 2.0's layout at the same stage, not on a full sign-off. The latency of 10 crossings, one seed per core cycle, the one-cycle best-two loop and every unit's size stay.

Trials
^^^^^^

Both trials ran from synthesis to the clock tree and its repair at four threads, and their peak was taken at that stage with the placement estimate, beside release 2.0's layout at the same stage (54.30 mW there, 1.5 mW above its final figure).

.. list-table:: Peak at the clock tree stage, mW
   :header-rows: 1

   * - Run
     - Cuts
     - Registers
     - Clock network
     - Total
     - Setup, slow, after repair
   * - r39 (release 2.0)
     - none
     - 24.29
     - 12.98
     - 54.30
     - -0.139 ns
   * - r41
     - seed queue, register file
     - 18.04
     - 10.96
     - 45.90
     - +0.053 ns
   * - r42
     - and the best-two write queue
     - 15.31
     - 10.23
     - 42.31
     - +0.042 ns

The seed queue's registers fell from 5.58 to 1.05 mW and the register file's from 2.17 to 0.44 mW, close to the estimates. The register file counters that count at the peak still clock in those cycles, and the estimate had taken them as stopped (:doc:`design_review`, L2). Scaled by release 2.0's ratio of final to clock tree stage, r41 would end near 44.6 mW, 2.9 mW under the goal. The best-two write queue takes another 2.7 mW of registers and 0.7 mW of clock network, and r42 ends near 41.1 mW, so it went into the release for margin. The crossbar and lane cuts, which change register values, were not needed. The first trial had left the new gates on the tap branch with no tree behind them (3.9 ns slew at the registers, -2.1 ns setup after the tree), which the change to ``flow/cts.tcl`` below fixed before r41's figures were taken.

The clock tree takes each register clock gate as a sink of the register tree and builds a tree of its own behind it (``flow/cts.tcl``); the BIST gate and the test clock muxes stay on the tap branch. In release 2.1 the register tree and the trees behind the gates were built in one call, so the register tree was sized before the gated trees existed and took each gate's clock pin as an ordinary sink. Nothing matched the gated registers to the others, and they arrived 0.71 ns late at the slow corner (Release 2.2 below).

Test, supply and the 115 MHz part
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The gates are transparent while ``scan_en`` is high, so scan shift and the chains are unchanged; in capture they gate as in function. The memory self-test at 130 MHz draws more than the peak, so the supply check now runs on it too at 1.25 times its power, from a sign-off power and drop run with the self-test as the workload (``signoff/maesteg_g130_bist.toml``, ``make supply-run-bist``, ``make ir-em-bist``). The 115 MHz part's power is reported by its own sign-off run, with no goal.

Release 2.2: traffic power and balanced gated trees
---------------------------------------------------

Release 2.2 keeps release 2.1's die, pad ring, pinout, supply grid, keep-out, monitor abstract, function, RTL and clock gates, with the same testbench, and lays the core out again. It changes what the peak workload's power means and how the trees behind the register clock gates are built, and the layout is again signed off under the grade's limits and the 115 MHz limits.

Power over the traffic
^^^^^^^^^^^^^^^^^^^^^^

The specification's peak workload is the workload run's traffic: every port sending in every slot, windows full and every window read in full. Until release 2.1, sign-off averaged ``power_mw`` over the whole run, with its reset, configuration and drain, and the supply checks took 1.25 times that average. Both sign-off configurations now give the power a window, from the opening to the closing ``MARK`` record of the workload run, found as the rise and fall of the bench's ``window_open`` in a simulation of the run at each period (``make power-report``, runs ``peak`` and ``peak_115``).

.. list-table::
   :header-rows: 1

   * - Period
     - Window
     - Whole run
   * - 7.692 ns
     - 54,652.814 to 73,482.830 ns (18.8 us)
     - 100.7 us
   * - 8.695 ns
     - 54,266.148 to 75,551.508 ns (21.3 us)
     - 102.6 us

Over the window the grade's goal is ``power_mw`` at most 71.5 mW, a tenth below the 79.53 mW that release 2.0's layout (run r39) draws there. ``power_mw``, the ``ir`` check and the supply checks at 1.25 times the power (``make ir-em`` at 130 MHz and ``make ir-em-115`` at 115 MHz) take the traffic now, and the memory self-test's check (``make ir-em-bist``) keeps the span of the test as its window. Because the windows are fixed times, ``make power-window`` holds each to the window that the bench opens and closes in the power report's runs. The power report's ``peak`` and ``peak_115`` are the window, and ``workload`` and ``workload_115`` the whole run.

Gated register clocks
^^^^^^^^^^^^^^^^^^^^^

In release 2.1 the 1,521 registers behind the 45 register clock gates arrived 0.71 ns after the 2,266 ungated ones at the slow corner. Taken apart on the release layout with sign-off's extraction, averaged over the gated registers:

.. list-table::
   :header-rows: 1

   * - Stage
     - Mean at slow
   * - ungated registers of the register tree
     - 2.979 ns
   * - clock pins of the 45 gates, as leaf sinks of the same tree
     - 3.035 ns
   * - the gate's own delay, clock to gated clock
     - 0.248 ns
   * - the tree behind the gate
     - 0.404 ns
   * - gated registers
     - 3.687 ns

The trees behind the best-two queue's 16 gates have two levels (0.313 ns), with each gate 15 um from the middle of its 30 registers. The seed queue's 18 gates sit about 105 um from their registers' middle, and their trees have two to four levels (0.46 to 0.50 ns). The register file's 11 gates have two or three levels (0.317 ns). The tree builder was given the register tree and the 45 gated trees in one call, so the register tree was sized before the trees behind the gates existed, and it took each gate's clock pin for an ordinary sink. The matching that follows measures only the registers that the register tree reaches through buffers. ``-no_tree_balance`` only stops a tree from waiting for another to spare hold cells, so it played no part.

The late gated registers cost hold repair: 995 hold buffers at the clock tree stage and 2,335 at the end, against 731 and 1,567 in release 2.0. Most stood on paths from the crossing domain and from ungated registers into the seed queue's entries and the top writer.

.. list-table:: Candidate fixes, estimated before the trials
   :header-rows: 1
   :widths: 26 22 32 20

   * - Fix
     - Estimate
     - Cost
     - Order
   * - Build the gated trees first, then the register tree, which then sees the delay behind each gate and taps the gate that much earlier
     - gated and ungated means within 0.05 ns (-0.7 ns); about 350 fewer hold buffers at the clock tree stage
     - the register tree's shape changes; clock power within 0.5 mW; no change for test
     - first
   * - Put the gates on a branch of their own from the pad and match that branch on the registers behind the gates with delay cells at its root, as the BIST, crossing and ring trees are matched
     - within one delay step (0.1 ns) of the register tree; hold buffers as above
     - a fourth root buffer at the pad and about 20 branch buffers (0.2 to 0.5 mW); one more tree for the lock-up latches
     - first, beside the other
   * - Place each seed-queue gate at its registers' middle before the tree
     - 0.05 to 0.1 ns on those 18 gates
     - longer enables, which keep more than 1.3 ns at slow
     - only if the gated registers stay late
   * - Leave out ``-no_tree_balance``
     - none on the gates
     - lets the bank branch wait for the registers to spare hold cells, which removes the bank lead
     - not tried

Targets, from the project's clock and path reports: skew over all register clock pins near release 2.0's 0.144 ns at slow, at most 1,567 hold buffers, and 130 MHz setup at slow at least release 2.0's +0.199 ns.

FIFO write enable
^^^^^^^^^^^^^^^^^

The worst 130 MHz path of release 2.1 (+0.100 ns at slow) and of release 2.0 (+0.199 ns) runs from ``u_slot_timer/xing_run`` on the crossing tree into the FIFO's ``A_MEN``. At slow in release 2.1 it carries 0.731 ns of crossing-to-core uncertainty, 4.4 ns of write-enable logic (the fullness compare of the write and read pointers), 1.33 ns in two hold delay cells on the stretch from ``xing_run`` that it shares with a hold path into the FIFO's read pointer, and the bank lead: the FIFO's clocks are on the bank branch, so ``A_CLK`` arrives 1.54 ns before the register tree. The read pointer takes ``xing_run`` from the crossing clock, and such a hold path must be 0.55 ns longer than the skew at the fast corner; release 2.0 had one delay cell there (0.62 ns).

The FIFO's write port needs no lead. Its enable, address and data come from registers, and the only read on port A is the memory self-test's compare, which kept 2.38 ns at slow in release 2.0. ``A_CLK`` therefore joins the register tree, and ``B_CLK``, whose reads go into ``stub_tx``, keeps the bank lead. The estimate is +1.3 ns on the write enable and every other path into port A, and -1.3 ns on the self-test's read of port A. The banks' leads stay as they are.

Hold repair
^^^^^^^^^^^

A path from the crossing domain into a core register must be 0.55 ns longer than the skew at the fast corner (the 0.5 ns alignment and the 50 ps hold uncertainty), and a delay cell that gives it that takes about 2.4 times as long at slow. The routed stages repaired hold without keeping any setup slack, so the repair put its delay cells where they served most ends at once: on the stretch of a net before it branches into short paths that need them and long paths that do not. Two such stretches set the worst setup paths of the first trials: ``xing_run`` into the FIFO's read pointer (short) and into the write enable and write pointer (long), and ``u_slot_timer/slot`` into the top writer's empty address, with up to 3 ns of delay cells at slow.

Every repair also kept 0.1 ns of hold slack in hand at every end, a margin that is needed at the SRAM inputs alone, whose Liberty hold is short by about that much. The ECO stage of release 2.1 found the worst end at +0.050 ns, under that margin but meeting hold, and added 677 delay cells to bring every end to +0.1 ns. The fixes are:

.. list-table::
   :header-rows: 1
   :widths: 30 24 26 20

   * - Fix
     - Estimate
     - Cost
     - Order
   * - The 0.1 ns margin goes to the SRAM inputs alone, as hold uncertainty at the macros' clock pins during the repairs; other ends keep 30 ps over sign-off's own 50 ps, against the 5 ps by which the flow's extraction and sign-off's differ
     - a few hundred fewer hold buffers, most of them at the ECO stage
     - hold slack at sign-off near 0.03 ns instead of 0.1 ns on register ends
     - second, after the tree
   * - Hold repair on global routes and at the ECO stage keeps 0.25 ns of setup slack, so that delay cells go on the short branches
     - the crossing paths' setup back above 0.2 ns
     - more delay cells where a net has many short branches
     - third

Write queue depth
^^^^^^^^^^^^^^^^^

The best-two write queue has 16 entries and never holds more than seven stubs. A crossing closes once and releases at most two stubs of its own, and the close of an odd crossing also releases the held second stub of the even crossing, so one close writes at most three entries. A slot carries two top clusters, so a search of one cycle yields two stubs only when both clusters and the seed belong to the same crossing, and in that cycle the queue gains one entry against the one word written to the FIFO. Seeds of slot *k* start from *C*\ :sub:`k` + 5 to *C*\ :sub:`k` + 24, so at most four such searches can follow one another, after a close of three stubs: 3 + 4 x 2 - 4 = 7. The burst segment of the ``overload`` case drives the queue to exactly seven at both periods, and ``make queue-bound`` proves seven as the bound on ``best_two`` with its inputs held to what the slot timer, seed queue and search issue guarantee, and refutes six. The entries are used in rotation, so each is written in turn, but nine of the sixteen never hold a waiting stub while the other seven do. They are margin against a longer start window or shorter searches; eight entries would hold the worst case. The design is not changed.

Equivalence and the power report
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The queue entries became registers of their own in release 2.1, so the proof against release 2.0's RTL found no pairing for them. The checker now gets their release 2.0 names, generated from the two references, and proves both the RTL and the placed netlist equal to release 2.0's RTL (``make equiv-rtl-base``, ``make equiv-base``). The power report gave 0.31 mW less than sign-off on release 2.1: a register holding an unknown level got half its clock pin power, and the memories' edge arcs dropped the activity of their read data. The report now counts unknown time as low, as sign-off's two-state runs do, and reads the memories with combinational read arcs.

Trials
^^^^^^

Each trial started from release 2.1's placement and ran the clock tree stage and, except where noted, routing and the ECO stage, at four threads. The figures are at the slow corner: the clock report (``make clock-trees``) and the path classes on the ECO stage's wires with sign-off's extraction, and the hold buffers that the repairs placed in all.

.. list-table::
   :header-rows: 1
   :widths: 8 28 10 10 9 10 10 15

   * - Run
     - Change
     - Gated after ungated
     - Skew, all registers
     - Hold buffers
     - FIFO write enable
     - Worst setup
     - Worst class
   * - r39
     - release 2.0
     - none gated
     - 0.144 ns
     - 1,567
     - +0.199 ns
     - +0.199 ns
     - FIFO write enable
   * - r46
     - release 2.1
     - +0.708 ns
     - 1.023 ns
     - 2,335
     - +0.100 ns
     - +0.096 ns
     - FIFO write enable
   * - r49
     - gated trees built first
     - +0.025 ns
     - 0.352 ns
     - 1,935
     - +0.410 ns
     - +0.180 ns
     - bank read
   * - r50
     - gates on a branch of their own
     - -0.088 ns
     - 0.352 ns
     - 2,236
     - +0.154 ns
     - -0.879 ns
     - paths into the banks
   * - r51
     - r49 and the FIFO's ``A_CLK`` on the register tree
     - +0.001 ns
     - 0.303 ns
     - 1,975
     - +0.839 ns
     - +0.084 ns
     - crossing paths through hold delay cells
   * - r52
     - r51 and the hold margin at the SRAM inputs alone
     - 0.000 ns
     - 0.307 ns
     - 1,210
     - +1.113 ns
     - +0.146 ns
     - bank read
   * - r53
     - r52 and hold repair keeping 0.25 ns of setup slack
     - 0.000 ns
     - 0.335 ns
     - 1,231
     - +1.208 ns
     - +0.204 ns
     - bank read

Building the gated trees first balanced the gated registers on the first try (r49): the builder taps each gate early by the delay behind it, 0.52 to 0.89 ns. The branch of their own (r50) balanced them at the clock tree stage too, with 0.159 ns of skew there, but its register tree took 100 leaf buffers more, the peak at that stage rose by 2.0 mW against r49 (72.19 against 70.15 mW on the placement estimate), and routing undid its low skew. It was dropped, and the seed-queue gates were not moved, since their registers arrive with the others. The FIFO's write clock on the register tree (r51) lifted the write enable by 0.43 ns, and the paths that it had hidden then showed the real limit: crossing paths with up to 3 ns of hold delay cells at slow, placed where the hold repair could serve many ends at once. The hold margin at the SRAM inputs alone (r52) cut the hold buffers from 1,975 to 1,210, because the ECO stage no longer padded every end to +0.1 ns, and the setup slack kept by hold repair (r53) moved the delay cells off the long paths.

Skew over all register clock pins stays near 0.3 ns against release 2.0's 0.144 ns in every trial, with the gated and ungated means equal. The spread comes from the register tree itself: its latest pins are the crossbar's capture registers beside the banks, fed over long leaf wires at the macros' edge, 0.2 to 0.3 ns after the mean, and release 2.1's ungated tree had the same tail (0.257 ns). Three different fixes (the build order, the gates' own branch, and the builder's own repair of a standing tree, which raised the spread on r49's tree from 0.432 to 0.527 ns at the clock tree stage, because it evens out the clock as a whole, bank lead included) did not bring it nearer. The skew target is recorded as missed, with gated and ungated registers balanced, and the hold buffers and setup targets met.

The release flow is r53's, with two checks that the review asked for: the clock tree stage fails when the gated registers' mean is more than 0.1 ns off the register tree's, and the ECO's timing fails when an SRAM input keeps less than 0.1 ns of hold at the fast corner on the final wires. Run r54 repeated r53's flow at eight threads, as the release runs it.

Release 2.3: revision register
------------------------------

Every die from release 1.0 to release 2.2 reads ``ID`` = 0x5AF1, so neither software nor the test program can tell which layout a part carries, nor refuse a part whose layout was never signed off at 130 MHz (review G5). Release 2.3 adds the read-only ``REVISION`` at ring address 0x06 (:doc:`interface`, Revision). Its base part, ``BASE`` = 0x23 (major 2, minor 3), is a constant of the register file. Its metal part, ``METAL``, comes from nine revision bits drawn in the layout. The die, pad ring, pinout, supply grid, keep-out, monitor abstract and the rest of the function are release 2.2's. The base layers change, so the layout is built again in full with release 2.2's flow and signed off under both limits.

Revision cells
^^^^^^^^^^^^^^

``revision_cells`` holds one bit for each layer that carries signals: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5, in that order from bit 0. A bit is three kit cells side by side in one row: a low tie (``sg13g2_tielo``), a high tie (``sg13g2_tiehi``) and a buffer (``sg13g2_buf_1``), whose output goes to the register file's read multiplexer. Both ties stand in every release, so a change of the bit needs no cell change. The join from the buffer's input to one of the tie outputs is drawn by the flow and not by the router, so that one shape of the bit's own layer decides it:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Bit's layer
     - Drawn for every bit of the kind
     - Deciding shape
   * - Metal2 to Metal5
     - a via stack from each of the three pins up to a pad on the bit's layer, with the buffer's pad between the two ties' pads
     - a strap on the bit's layer from the buffer's pad to the low tie's pad (0) or to the high tie's pad (1)
   * - Via1 to Via4
     - stacks from both ties up to pads on the metal below the via layer, and from the buffer up to a bar on the metal above, which passes over both pads
     - one cut of the via layer between the bar and the low tie's pad (0) or the high tie's pad (1)
   * - Metal1
     - each pin is taken up to Metal2 and down again to a Metal1 pad in a gap of the row, where only the rails run, with the buffer's pad between the two ties' pads
     - a Metal1 strap in the gap from the buffer's pad to one tie's pad

The wrapper's ``DRAWN`` parameter gives the tie that each buffer takes, and the flow draws each join from the netlist's connection, so the RTL, the netlist and the layout say the same. Every bit of release 2.3 is drawn 0.

The grid's own layers above Metal5 (TopVia1, TopMetal1, TopVia2 and TopMetal2) get no bit. The specification keeps signals on Metal1 to Metal5, and sign-off's routing check holds them there, so a join on those layers would be a signal above the top routing layer. A change of those layers alone therefore also moves the shape of a clear bit, as the interface's rule says. Cont and the layers below it change only in an all-layer release, which sets ``BASE`` anew.

Placement and keep-off
^^^^^^^^^^^^^^^^^^^^^^

The 27 cells form one group, placed and fixed after timing-driven global placement, at the free place nearest the register file's response registers (``u_reg_file/response_data``), found by query. The place keeps clear of the keep-out, the SRAM strips with their halo and pin strips, the spare clusters and the via stacks under the TopMetal1 straps, so that no grid shape lies among the joins. The cells of a bit fill their row but for one site between the ties, which is narrower than any logic cell, so legal placement can put no clock tree or repair buffer into the group, and filler placement puts a plain fill cell there. The cells and the ties' nets are ``dont_touch`` from the netlist on, so that no repair or timing-driven step moves, resizes, removes or buffers them.

The joins are drawn after the group is placed and before global routing, as ordinary routed wires of nets that are ``dont_touch``. The global router makes no guide for them, and no detailed route, of the routing stage, the ECO stage or the test-mode hold repair, routes them again, while extraction, the antenna check and LVS read them like any other wire. Special wires were tried first, and legal placement's check then refused the Via1 bit, whose Metal2 comb covers both tie pins. ``make check-revision`` holds the joins of the final DEF to those drawn at placement and fails on any difference, and the layer XOR of a metal-only change shows each deciding shape in its own layer. Density fill keeps out of a box around the group on every metal layer, so that a later move of one shape never moves fill on another layer. The filler cells that go into the row gaps carry nothing on Metal1 but the rails.

LVS and equivalence
^^^^^^^^^^^^^^^^^^^

The ties and buffers are ordinary kit cells, so LVS compares them like any other: each low tie's net joins its buffer's input, and each high tie's net holds the tie's pin alone. A join drawn to the other tie than the database says is an LVS fault. The database's netlist is held to the RTL by sign-off's ``rtl`` and ``equiv`` checks and by gate-level simulation of the final netlist, which reads ``REVISION`` over the ring, so the chain from the RTL's ``DRAWN`` to the drawn shape is closed by those checks and LVS together. In the RTL and in the netlists the bits are constants from the ties, so ``make equiv`` proves the placed netlist equal to the RTL with ``REVISION`` among the read data. The read data reaches the pins only serially on ``ring_out``, so release 2.3's RTL is proved against release 2.2's (09fad1b) with the reference's address 0x06 made to read 0x4600, and every output must then be equal (``make equiv-rtl-base``). The same proof rejects a copy with the Metal3 bit drawn 1 (``make equiv-rtl-base-fails``).

Metal-only change
^^^^^^^^^^^^^^^^^

A later metal-only change steps ``METAL`` with a scripted stage on the routed database, which is given the layers that the change touches. It picks the one bit by the interface's rule, moves that bit's buffer input from the low tie's net to the high tie's and its deciding shape to the high tie's pad, and touches nothing else. It refuses to set more than one bit in one run. The RTL change is that ``DRAWN`` bit, as a patch in ``eco/`` that make applies to a copy, with the bench's expected ``REVISION`` beside it.

Release 2.3 does not use it. A trial on release 2.3's routed database runs it twice, as two metal-only changes in a row: the first touches Metal3 and sets bit 4 (0x4610), the second touches Via2 and sets bit 3 (0x4618). The trial shows that an XOR of each step's GDS against the one before differs in that step's layer alone and the final one against the release's in Metal3 and Via2 alone, that a third run asked for two bits at once is refused, that sign-off's DRC, LVS and antenna checks pass on the final trial layout under a trial configuration with its own output folder, and that gate-level simulation of its netlist reads the stepped value over the ring while the rest of the bench passes.

Release 2.4: ring handshake under a chip reset
----------------------------------------------

Release 2.3 could answer a ring read with ``ack`` and 0x0000 when a short ``rst_n`` pulse fell inside the read. The two halves of the handshake between the ring and the register file were on different resets. The chip reset cleared the register file's acknowledge and response at once, while the ring side learned of it only through a two-flop copy of the chip reset on the ring clock, two ring edges late, which a pulse shorter than a ring cycle could miss entirely. An acknowledge that had already entered the ring's synchronizer then completed the read with the cleared response, and the frame left with ``ack``. Release 2.4 repairs that and changes nothing else of the function. The die, pad ring, pinout, supply grid, keep-out, monitor abstract and flow are release 2.3's. The base layers change, so the layout is built again in full, ``BASE`` steps to 0x24 and ``REVISION`` reads 0x4800.

The ring's half of the handshake (the request, the acknowledge synchronizer and the read's done flag) is reset by ``link_reset_n``. It is the AND of the muxed chip and ring resets, asserted at once and released through a two-flop reset synchronizer on the ring clock, with the test-mode bypass of the other resets. A chip reset of one crossing edge therefore clears the ring's half in the same moment as the register file's, and the ring interface neither completes the read nor takes its data. The read's done flag is cleared only at the next frame's address, so a read cut by a reset stays unexecuted even when the reset ends before the parity bit. A third flop on ``link_reset_n`` tells the ring interface that the link is up. The response register has no reset, so the reset never changes a value that the ring may be taking. The rule that results is in :doc:`interface`, Register ring.

The assertion of ``link_reset_n`` is a reset crossing of its own: it can arrive at any time in a ring cycle. Its flops feed the following registers that are not on it:

.. list-table::
   :header-rows: 1

   * - Register
     - Path from the flops on ``link_reset_n``
     - Why a change at any moment is safe
   * - ``command_address``, ``command_write``, ``command_data``
     - load enable (request idle, link up)
     - The request is held low while ``link_reset_n`` is asserted, and a later request is raised only at an edge that loads the command again, so a command taken in part is never handed to the core.
   * - ``read_data``
     - load enable (request and synchronized acknowledge)
     - The done flag is cleared at the same moment and stays clear until the next frame's address, so a value taken in part is never sent.
   * - ``read_ready``, ``write_ready``
     - data, at every ring edge
     - These two flops on the ring reset alone are the only path to the frame's outcome. They sample the done flag and the link state at the edge of the parity bit, and the shift register and ``RING_PARITY_ERRORS`` use them one ring cycle (100 ns) later, so a sample taken as the reset asserts has a full ring cycle to settle, and the outgoing ``ack`` and ``data`` bits come from one value.
   * - ``u_request_sync`` in the register file
     - the request, into a two-flop synchronizer
     - An ordinary crossing. On a chip reset the synchronizer is cleared at the same moment.

The release of ``link_reset_n`` is synchronous to the ring clock and is timed like any ring-domain path. The chip reset reaches the synchronizer's reset pins from the crossing domain under the one-core-period bound of the ring crossings. Sign-off's crossing check takes it as a reset crossing. It does not judge reset-domain crossings themselves, so the table above rests on the structure of ``ring_if`` and on the testbench's reads with ``rst_n`` pulses of one to 30 crossing edges at every phase of the ring cycle (the last segment of ``reset_chip``), which must come back either with ``ack`` and the register's value or without ``ack`` and with their own data. Simulation does not model a metastable sample, so the settling of ``read_ready`` and ``write_ready`` is shown by the structure alone.
