Sign-off
========

The design is signed off by the command ``signoff``. From release 2.0 one layout is judged twice: under the 130 MHz grade's limits (``signoff/maesteg_g130.toml`` with ``signoff/maesteg_g130.limits.toml``) and under the specification's 115 MHz limits (``signoff/maesteg.toml`` with ``signoff/maesteg.limits.toml``). Both configurations share the tables in ``signoff/maesteg_common.toml`` (power, corners, macros, capture clock, crossings, planted faults) and differ in their limits, their mode constraints and their design file. The grade's design file, ``build/grade/design.json``, is written by ``scripts/grade_design.py`` from ``design.json`` with the clocks at 7.692 and 23.076 ns and every bench run on the cases of ``tests/cases_130``. Items that are not met yet stand in ``signoff/pending`` with their figures. ``make signoff`` rebuilds the design from a clean checkout to the filled GDS and then runs, in this order: the ECO's timing of every mode at the slow and fast corners and the clock tree report (:doc:`plan`, Clock trees), a sign-off run of the grade of only the bench, placement, power and drop (``build/signoff/supply``), whose results the supply and figure checks read, the same under the 115 MHz limits (``build/signoff/supply_115``) and with the memory self-test at 130 MHz as the workload (``build/signoff/supply_bist``), the two whole sign-off runs (``build/signoff/full`` for the grade, ``build/signoff/full_115``) with the kit's stricter antenna deck beside them (Strict antenna deck below), the project's own checks below on the final netlist, the drop maps and supply pad currents (Supply at the peak workload below), the comparison of the ECO's timing with the whole run's, and the power report by group and unit (:doc:`plan`, Release 2.1) with its bad-input run, ``power-report-fails``, which must refuse an activity table that lacks most nets and a power window of the other period (``power-window-fails``). From release 2.2 both configurations take power and drop over the workload's traffic window (:doc:`plan`, Release 2.2), and ``make power-window`` holds those fixed times to the window that the bench opens and closes. ``make handoff`` follows it (:doc:`integration`, Hand-off views).

Release 1.2 was the port-mask ECO on release 1.1's routed database, signed off with a configuration of its own at its release commit, 9ecf1ae (:doc:`plan`, Release 1.2). Its checks of the change (a ``[frozen]`` table, the ECO's equivalence with its RTL, the base layers and the base record) belong to that build and are not part of release 2.0, which is a new layout.

The chip is laid out flat as one level, so the command's timing of that level is the flat timing of the whole die and no separate flat-timing script is needed.

``runs/signoff.csv`` holds the main figures that the command's record check compares within 2%. It is written by the command itself under ``make signoff SIGNOFF_FLAGS=--record``; the rows named ``maesteg_g130`` and ``maesteg`` come from the release 2.0 run r39 (``runs/r35_grade.rst``). Release 1.0's run r27 rebuilt r24's layout byte for byte, so the figures below that name r24 or r27 are those of release 1.0, without the spare cells.

Project checks
--------------

Nine checks of the project cover what the sign-off command does not measure. Each is a make target that prints one verdict line and exits non-zero on a miss, and also when it cannot run (a missing or unreadable file, a time-out or a crash). Each of them but ``ir-em-115`` and ``ir-em-bist`` has a target ``CHECK-fails`` that writes a known bad input under ``build/own/`` or ``build/cases/`` and passes only when the check rejects it, and the bad inputs of six of them are planted by the sign-off run itself (Planted faults below). ``ir-em-115`` and ``ir-em-bist`` run ``ir-em``'s script on other runs and have no bad input of their own. ``OWN_CHECKS`` in ``mk/own.mk`` lists the checks, the last of them a bad-input run of its own.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Passes when
   * - ``scan-shift``
     - ``NETLIST`` (default: the netlist written from ``2_place``), ``build/flow/scan_chains.json``
     - every chain carries a 128-bit pattern from its scan input to its ``stub_data`` pin in exactly its recorded length
   * - ``four-state``
     - the RTL, then ``NETLIST``
     - no control output or listed control register is unknown once reset has acted
   * - ``bist-netlist``
     - ``NETLIST``, the testbench and ``tests/cases/bist.hex``
     - the testbench's ``bist`` case passes on the netlist: March C- on both ports of all eleven macros, started and read over the ring, every macro reported passing
   * - ``ir-em``
     - ``IR_RUN`` (default: ``build/own/supply_run``, the copy of the supply run's report and results), its DEF and the technology LEF
     - static drop and current density hold at 1.25 times the peak power, over the traffic window at 130 MHz
   * - ``ir-em-115``
     - ``build/own/supply_run_115``, the copy of the same run under the 115 MHz limits (``make supply-run-115``)
     - the same as ``ir-em``, at 1.25 times the 115 MHz peak over its traffic window; it shares ``ir-em``'s script and bad input
   * - ``ir-em-bist``
     - ``build/own/supply_run_bist``, the copy of a sign-off run of the bench, placement, power and drop with the memory self-test as the workload over the span of the test (``signoff/maesteg_g130_bist.toml``)
     - the same as ``ir-em``, at 1.25 times the self-test's power; it shares ``ir-em``'s script and bad input
   * - ``figures``
     - ``FIGURE_REPORTS`` (default: the supply run's report in ``build/own/supply_run``), the limits file, ``flow/settings.tcl``
     - throughput, latency, die area and utilization meet their targets
   * - ``check-spares``
     - ``SPARE_DEF`` (default: ``build/final/maesteg.def``), ``NETLIST``, ``build/flow/spare_cells.tsv``, ``flow/settings.tcl``
     - every spare cell of the record is in place with its master, orientation and FIXED status, clear of macros, pin strips, capture regions and blockages, every input on a tie net of its cluster (a flop's clock on a clock net), every output open, and every functional standard cell within ``spare_reach`` (600 um) of a cluster (:doc:`plan`, Spare cells)

Planted faults
^^^^^^^^^^^^^^

Each check's bad input is also a ``[[fault]]`` of ``signoff/maesteg_common.toml``, so each of the two sign-off runs' ``faults`` check plants it in a copy of the project and its build and sees the check pass on the clean copy and fail, with its failure line, on the planted one. The supply and figure checks read the supply run made before the whole run, because the whole run writes its own report only when it ends, after the faults are judged.

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted by
     - Check and failure line
   * - ``broken_scan_chain``
     - ``tests/cases/break_scan_chain.py cut`` on ``build/final/maesteg.v``
     - ``scan-shift``, ``SCAN SHIFT FAIL``
   * - ``cut_read_bit``
     - ``tests/cases/cut_read_bit.py``: bank 3's ``A_DOUT[31]`` drives a wire of its own, so its loads see no driver
     - ``bist-netlist``, ``BIST FAIL``
   * - ``raised_strap_current``
     - ``tests/cases/raise_current.py``: one TopMetal1 segment of VDD carries 1 A
     - ``ir-em``, ``SUPPLY FAIL``
   * - ``missed_latency``
     - ``tests/cases/miss_figures.py``: latency 11 crossings
     - ``figures``, ``FIGURES FAIL``
   * - ``spare_on_functional_net``
     - ``tests/cases/spare_fault.py net``: input A of ``spare_c00_nand2_1_0`` moved onto the D net of a functional flop
     - ``check-spares``, ``SPARE CELLS FAIL``
   * - ``rotated_fifo``
     - ``tests/cases/rotate_fifo.py`` on ``build/flow/2_place.def``
     - ``scripts/check_floorplan.py``, ``FAIL  FIFO unrotated``

The BIST run's own bad input, ``bist-netlist-fails``, swaps the kit's two-port SRAM model for one with a stuck read bit; the planted fault cuts a read bit in the netlist instead, because a fault can change only the project and its build, not the kit's models.

Scan shift
^^^^^^^^^^

The testbench ``tests/scan/scan_shift_tb.sv`` holds ``test_mode``, ``scan_en``, ``rst_n`` and ``ring_rst_n`` high and clocks ``clk_core`` at 25 MHz. Every register starts unknown. Each chain is loaded from its scan input with 16 bits of 0011 pairs, a single one that walks through 16 zeros at a place of its own, and 96 pseudo-random bits of its own. Every bit must appear at ``stub_data[i]`` exactly the chain's length of clock edges after it entered, so a lost, extra, unknown or foreign bit fails the chain. Lock-up latches add no edge. ``scripts/scan_chains.py`` takes the lengths from the layout's record and first checks that the scan inputs and outputs are those of the integration notes and that every scan flop of the netlist is in a chain. The netlist runs with the PDK's cell, pad and SRAM models, as ``tools/README.rst`` describes.

``scan-shift-fails`` runs two netlists from ``tests/cases/break_scan_chain.py``. In the first, the scan input of the middle flop of chain 4 is tied low. In the second, the scan inputs of flop 100 of chain 2 and flop 300 of chain 7 are exchanged.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Result
   * - ``2_place``, 4,541 scan flops, 23 lock-up latches
     - 10, of 454 and 455 flops
     - pass, 128 bits through every chain (2 s)
   * - ``3_1_tree`` (clock trees built)
     - 10, of 454 and 455 flops
     - pass
   * - chain 4 cut at flop 227
     - 
     - fail, chain 4 wrong in 44 of 129 bits
   * - flops exchanged between chains 2 and 7
     - 
     - fail, chains 2 and 7 wrong
   * - final netlist of run r24 (``7_eco``)
     - 10, of 454 and 455 flops
     - pass, 128 bits through every chain

BIST on the netlist
^^^^^^^^^^^^^^^^^^^

The testbench ``tb/maesteg_tb.sv`` runs its ``bist`` case on ``NETLIST`` with the PDK's cell, pad and SRAM models, in four states. The case configures the chip over the ring, starts the BIST, waits the 10,249 core cycles of the run and reads the pass and fail status of every macro. The check passes on ``BENCH PASS`` with a clean exit. ``bist-netlist-fails`` runs the same netlist on a copy of the PDK's two-port SRAM model whose port A read data bit 0 is stuck at 0 (``tests/cases/stuck_read_bit.py``), so every two-port macro must report a fail. Both run in CI on the placed netlist.

.. list-table::
   :header-rows: 1

   * - Netlist and model
     - Result
   * - final netlist of run r24
     - pass, every macro reported passing
   * - final netlist of run r19, SRAM model with port A read bit 0 stuck at 0
     - fail, the ring reads show fail bits set, as they must

Four-state simulation
^^^^^^^^^^^^^^^^^^^^^

The testbench ``tests/four_state/four_state_tb.sv`` starts with every register unknown and the reset pins unknown. ``rst_n`` and ``ring_rst_n`` fall at 1 ns. ``rst_n`` rises after four crossing edges and ``ring_rst_n`` after four ring cycles, and the chip then runs for 240 crossings with idle inputs and ``test_mode`` low. From the second crossing edge on, every falling edge of ``clk_core`` samples the signals below, and none may be unknown or floating. On a netlist only the pins are sampled.

.. list-table::
   :header-rows: 1

   * - Unit
     - Signals
   * - pins
     - ``stub_data``, ``ring_out``
   * - ``slot_timer``
     - ``chip_reset_n``, ``core_reset_n``, ``xing_run``, ``capture``, ``core_phase``, ``slot``, ``ready_count``, ``accept`` (``STATUS.READY``)
   * - ``clock_reset``
     - ``chip_rst_n``, ``core_rst_n``, ``ring_reset_n``
   * - ``reg_file``
     - ``core_reset_request``, ``xing_reset_request``, ``bist_start``
   * - ``mbist``
     - ``state``, ``busy``, ``done``, ``core_hold``
   * - ``stub_fifo``
     - ``write_pointer``, ``read_pointer``, ``occupancy``
   * - ``seed_queue``
     - ``head``, ``count``
   * - ``best_two``
     - ``queue_head``, ``queue_count``

``four-state-fails`` applies ``tests/cases/stub_fifo_no_reset.patch``, which removes the reset of the FIFO read pointer, to a copy of the RTL.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - RTL
     - pass, 27 signals known in 714 core cycles
   * - netlist of ``2_place`` and of ``3_1_tree``
     - pass, pins known in 714 core cycles
   * - final netlist of run r24
     - pass, pins known in 714 core cycles
   * - RTL without the read pointer reset
     - fail, ``read_pointer`` and ``occupancy`` unknown in the first 10 samples

Supply grid
^^^^^^^^^^^

``scripts/check_supply.py`` reads ``report.json`` of a sign-off run whose ``ir`` check ran, the DEF named there (which must still match the digest that the report records) and ``ir/NET.voltage.csv`` and ``ir/NET.current.csv`` for VDD and VSS. The supply voltage is that of the corner that the run's power check names. The power is taken at the fast corner (1.32 V), where the supply current is highest (:doc:`plan`, Power grid). The static drop is the supply voltage less the lowest pin voltage of VDD, or the highest pin voltage of VSS, times 1.25, and its limit is 2% of the supply. Each resistor of the analysis carries 1.25 times its current in the file. A wire segment is held to 70% of the layer's ``DCCURRENTDENSITY`` in ``sg13g2_tech.lef`` times the width of the wire that holds it. Widths are those of the special wires in the DEF, and for the pad ring those of the pad cells' supply pins in their LEF. A via array is held to 70% of the per-cut limit, with the current of every resistor inside it shared over its cuts. The LEF gives one value a layer without a temperature. These values are the kit's maximum current densities for 11 years of operation at 105 C with under 0.01% failures (SG13G2 Process Specification, section 2.15, Maximum Current Densities, and appendix A.v, Maximum Current Density of Metal Lines, Contacts and Vias). The kit gives no rule for other temperatures, neither a factor nor an activation energy, and the layout rules have no section on current density, so no limit at 125 C can be derived from the kit. The check therefore holds every segment to 70% of the 105 C value as the LEF gives it. On the release 1.0 layout (run r27) the worst segment, a Metal1 rail, carried 45.3% of that bar, which is 31.7% of the 105 C limit, so a limit at 125 C would have to fall below 45% of the 105 C value before the bar was crossed.

.. list-table::
   :header-rows: 1

   * - Layers
     - LEF limit
     - Allowed at 70%
   * - Metal1
     - 1 mA/um
     - 0.7 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.4 mA/um
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
   * - TopMetal2
     - 16 mA/um
     - 11.2 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.28 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.98 mA a cut
   * - TopVia2
     - 10 mA a cut
     - 7 mA a cut

Segments are reported as rails, straps, rings, pad connections (outside the core ring) and pad ring. Resistors inside standard cells and SRAMs, and the joins between a pad cell's own pin layers, are left to the ratings of those cells, and their largest currents are printed. A resistor outside the core ring that lies on no wire and no pad pin fails the check, as does a column, number or LEF value that cannot be read. ``ir-em-fails`` copies the run's results with one TopMetal1 strap segment of VDD set to 1 A (``tests/cases/raise_current.py``).

The check runs on the sign-off run of the final layout. In run r19 it first stopped on the one-cut TopVia2 arrays at the corners of the core ring, whose DEF definition leaves ROWCOL out. A missing ROWCOL is now read as one row and one column, and the check was run again on the same results.

.. list-table::
   :header-rows: 1

   * - Item (run r24, 46.74 mW at the fast corner)
     - VDD
     - VSS
   * - static drop at 1.25 times
     - 6.58 mV x 1.25, 0.62%
     - 4.65 mV x 1.25, 0.44%
   * - worst rail (Metal1, 0.44 um)
     - 45.3% of the allowed
     - 31.1% of the allowed
   * - worst strap
     - 6.1% (Metal5, 2.2 um)
     - 12.8% (Metal5, 2.2 um)
   * - worst ring segment (TopMetal2, 3.75 um)
     - 13.7%
     - 9.5%
   * - worst via array
     - 11.4% (TopVia2, 5 cuts)
     - 11.1% (TopVia2, 7 cuts)
   * - worst pad connection and pad ring
     - 4.7% (TopMetal2, 20 um, 10.6 mA)
     - 5.9% (TopMetal1, 20 um, 12.4 mA)
   * - strap raised to 1 A (planted fault)
     - fail, 1 item over
     -

Figures
^^^^^^^

``scripts/check_figures.py`` reads ``report.json`` of one or more sign-off runs and takes each figure from a check that passed. It holds ``bench_seeds_per_crossing`` and ``bench_latency_crossings`` to the goals of ``signoff/maesteg.limits.toml``, and ``utilisation_pct`` to the utilization of ``flow/settings.tcl`` within its band. ``figures-fails`` raises the latency in a copy of the report to 11 crossings (``tests/cases/miss_figures.py``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - ``bench_seeds_per_crossing``
     - 2.0
     - at least 2.0
   * - ``bench_latency_crossings``
     - 10
     - at most 10
   * - ``die_area_um2`` (run r24)
     - 6,969,600
     - at most 6,969,600
   * - ``utilisation_pct`` (run r24, final)
     - 53.64
     - 47 to 57
   * - latency raised to 11
     - fail
     -

Supply at the peak workload
---------------------------

The sign-off run takes the power at the fast corner, ``fast_1p32V_m40C``, where the current is highest (:doc:`plan`, Power). ``make supply-maps`` reads the supply run's drop and current results (``build/own/supply_run``, the grade's bench at 7.692 ns) and writes the text below (``doc/supply.rst``) and the two drop maps; ``make signoff`` renews them after the own checks, and the committed files come from the release 2.2 run r56, at the 130 MHz peak over the traffic window. Until release 2.1 the peak was the whole workload run, a fifth of which is traffic, so the earlier releases' drop and current densities were taken at that lower power. The current of a supply pad is the sum of the currents that leave its feed point, the square of its connection to the core ring that the sign-off configuration names under ``[power]``. The six pads of a rail must carry the grid's load, the run's power less the pad cells' own, within 1%, or the target fails; a configuration with one VDD feed point left out is rejected (``make supply-maps-fails``). The worst items at 1.25 times the peak are those that the ``ir-em`` check judges, which passes only with every item under 70% of its LEF limit and the drop under 2%.

.. include:: supply.rst

Strict antenna deck
-------------------

The kit's antenna deck counts a gate as protected once a diode joins its net at any metal, so it judges such a gate against the limit with a diode (Ant.e, a ratio of 20,000). A diode that only a higher metal joins does not protect the gate while the lower metals are etched. ``scripts/strict_antenna.py`` therefore derives a stricter copy of the kit's deck at run time into ``build/antenna``, with four edits that must each match once: each step of the cumulative ratio evaluates the diode with the connectivity of that step and counts as zero only where a diode is already joined, and every gate is held to the limit without a diode (Ant.b, 200). Nothing of the kit is committed. ``make antenna-strict`` runs the copy on the final GDS; ``make signoff`` runs it beside the whole sign-off run, on one thread in about 45 minutes. It fails on any marker, when the run does not reach the deck's last rule (Ant.i), and when the report cannot be read. ``make antenna-strict-fails``, which CI runs, builds a gate of 0.13 um2 on 50 um2 of Metal1 whose diode only Metal2 joins: the kit's deck passes it and the strict deck reports Ant.b_Metal1 at a ratio of 384.6, as it must.

A marker over the kit's limit would be mended by a diode next to the gate in the ECO stage. The release run r27 found none on the release GDS (31 rules, 0 markers), as the hand run on r24's GDS and the run on r26's had, so the ECO stage places no diode for it. The release 1.1 run r30 found none either, with the spare clusters' tie nets and diodes in, and neither did the release 1.2 run r34, with the port mask's new wires, nor the release 2.0 run r39 on its new layout.

ECO timing against sign-off
---------------------------

The ECO stage times on sign-off's extraction and cell Liberty (``flow/README.rst``, Routing). ``make timing-correlation`` sets the worst setup and hold path of each mode at the slow and fast corners, timed by the layout tool in a session of one corner on the ECO's final wires, beside the sign-off run's. In run r24 they agreed within 0.7 ps everywhere:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at slow, ECO / sign-off
     - Hold at fast, ECO / sign-off
   * - func, bist
     - +0.4721 / +0.4725 ns
     - +0.1216 / +0.1216 ns
   * - shift
     - +8.5868 / +8.5861 ns
     - +0.1216 / +0.1216 ns
   * - capture
     - +8.5867 / +8.5861 ns
     - +0.1216 / +0.1216 ns

In ``capture`` the report adds the worst paths from ``scan_en``: setup +16.818 ns and hold +1.324 ns at slow, setup +20.477 ns and hold +1.614 ns at fast.

On the release 2.0 layout (run r39), with the constraints at 7.692 ns and the test-mode hold repair after the ECO, they agreed within 1.0 ps: setup at slow +0.1984 / +0.1994 ns in func and bist, +8.7364 / +8.7366 ns in shift and capture, and hold at fast +0.1383 / +0.1383 ns in every mode.
