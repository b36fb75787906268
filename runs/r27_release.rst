r26 to r28: release 1.0, make signoff and make handoff from a clean checkout
=============================================================================

Release 1.0 is the layout of run r27. Both runs are ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` and then ``make handoff`` in a fresh clone
with an empty build folder: synthesis, the flow to the filled GDS with seal
ring, the ECO's timing of every mode at slow and fast and the clock tree
report, the supply run (bench, placement, power and drop), the whole sign-off
run in the four modes at the three corners with the kit's stricter antenna
deck beside it, the project's own checks on the final netlist, the drop maps
and supply pad currents, the comparison of the ECO's timing with sign-off's,
and then the hand-off views with their read-back checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - make signoff
     - make handoff
     - Outcome
   * - r26
     - 48d1f3b
     - 58 min 28 s
     - 1 min 10 s
     - SIGNOFF OPEN (mutants); every own check and every hand-off check passed, but the strict antenna deck did not start (below)
   * - r27
     - f39c7b2
     - 57 min 51 s
     - 1 min 14 s
     - SIGNOFF OPEN (mutants); every own check, the strict antenna deck and every hand-off check passed

r26 found a fault of the Makefile: ``antenna-strict`` named its GDS as
``$(FINAL_DIR)/maesteg.gds`` in ``mk/own.mk``, which make reads before the
Makefile sets ``FINAL_DIR``, so the prerequisite was ``/maesteg.gds`` and the
target stopped at once (``No rule to make target '/maesteg.gds'``). The full
run beside it carried on under ``make -k``, and ``make signoff`` ended with
an error for that reason as well as for the open verdict. Commit f39c7b2
sets ``FINAL_DIR`` before the included files, and r27 ran from it. After the
fix, ``make antenna-strict`` ran on r26's own GDS in r26's build:
31 rules and 0 markers (``ANTENNA PASS: no marker``) in 45 minutes.

Both runs built the same layout as r24: ``build/flow/7_eco.def`` of r26 is
byte for byte r24's, ``runs/signoff.csv`` as r26 recorded it equals r24's,
and r27 repeated them: its DEF, ``runs/signoff.csv``, ``doc/supply.rst``,
the drop maps and every hand-off view equal r26's, apart from the date
records of the GDS and the date line of the SPEF files (r26 wrote no
``scan_order.txt``). The figures below are r27's.

Run r28 then ran the same two targets from a clean checkout of the release
commit 448d59b, which adds the records of r26 and r27, the documents and the
heading fix of ``scripts/supply_maps.py`` to f39c7b2. It took 64 min 14 s
and 1 min 7 s and gave the same verdict, SIGNOFF OPEN with 29 checks passing
and the mutant bar open, with the strict antenna deck at 0 markers and every
own and hand-off check passing. Its DEF, ``runs/signoff.csv`` and every
hand-off view equal r27's, apart from the date records of the GDS and the
date line of the SPEF files, and the checkout stayed clean: ``doc/supply.rst``
and the drop maps that ``make signoff`` writes equal the committed ones.

Sign-off
--------

The verdict is SIGNOFF OPEN: every check passes except the mutant bar, which
stays in ``signoff/pending`` after the three attempts of r20, r21 and r22.
The design is not signed off::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 17 s
    PASS  bench        16 of 16 items passed, 21 s
    PASS  antenna      1 of 1 items passed, 61 s
    PASS  placement    3 of 3 items passed, 69 s
    PASS  crossings    13 of 13 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  grid         11 of 11 items passed, 123 s
    PASS  parasitics   3 of 3 items passed, 160 s
    PASS  electrical   37 of 37 items passed, 161 s
    PASS  corners      18 of 18 items passed, 164 s
    PASS  slack        84 of 84 items passed, 164 s
    PASS  exceptions   3 of 3 items passed, 323 s
    PASS  clocks       26 of 26 items passed, 324 s
    PASS  constrained  33 of 33 items passed, 324 s
    PASS  sdc          44 of 44 items passed, 325 s
    PASS  power        5 of 5 items passed, 326 s
    PASS  gatesim      22 of 22 items passed, 352 s
    PASS  macros       19 of 19 items passed, 592 s
    PASS  ir           2 of 2 items passed, 644 s
    PASS  routing      6 of 6 items passed, 644 s
    PASS  rtl          7 of 7 items passed, 646 s
    OPEN  mutants      1 of 2 items passed, 703 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  lvs          28 of 28 items passed, 1522 s
    PASS  drc          3 of 3 items passed, 2407 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 81 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN maesteg (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record

``runs/signoff.csv`` is the record that r27 wrote.

Own checks on the final netlist
-------------------------------

::

    SCAN SHIFT PASS: 10 chains, 4541 flops, 128 bits through each
    rtl: FOUR STATE PASS: 27 control signals known in 714 core cycles from crossing edge 2
    netlist: FOUR STATE PASS: 2 control signals known in 714 core cycles from crossing edge 2
    bist-netlist: BENCH PASS on build/final/maesteg.v
    SUPPLY PASS: drop and current density of VDD, VSS within limits at 1.25 times the peak power
    FIGURES PASS: 4 figures within their targets

Scan shift simulation, ``build/own/scan/netlist.log`` (the simulator on
``build/final/maesteg.v`` with the kit's cell models and clock-to-output
delays; 128 bits pushed through every chain in test mode at the scan clock)::

    scan chains: 10 chains, 4541 flops, 454 to 455 long
    chain 0: 454 flops, 129 bits checked, 0 wrong
    chain 1: 454 flops, 129 bits checked, 0 wrong
    chain 2: 454 flops, 129 bits checked, 0 wrong
    chain 3: 454 flops, 129 bits checked, 0 wrong
    chain 4: 454 flops, 129 bits checked, 0 wrong
    chain 5: 454 flops, 129 bits checked, 0 wrong
    chain 6: 454 flops, 129 bits checked, 0 wrong
    chain 7: 454 flops, 129 bits checked, 0 wrong
    chain 8: 454 flops, 129 bits checked, 0 wrong
    chain 9: 455 flops, 128 bits checked, 0 wrong
    SCAN SHIFT PASS: 10 chains, 4541 flops, 128 bits through each

Memory self-test, ``build/own/bist/netlist.log``: the testbench's ``bist``
case on ``build/final/maesteg.v``. The case starts March C- over the ring
twice, with traffic up to the start, reads ``STATUS``, ``BIST_PASS`` and
``BIST_FAIL`` while the test runs, when it ends, after a core reset and after
the second start, and compares every frame that comes back with the reference
model's (a good chip reads 0x07FF in ``BIST_PASS`` and 0 in ``BIST_FAIL``).
The log holds only the verdict, since the bench reports nothing else when
every frame matches::

    BENCH PASS

Strict antenna deck
-------------------

::

    build/antenna/maesteg.lyrdb: 31 rules, 0 markers
    ANTENNA PASS: no marker

No marker, so no diode was added in the ECO stage for it.

Supply at the peak workload
---------------------------

``doc/supply.rst`` and the drop maps ``doc/drop_VDD.png`` and
``doc/drop_VSS.png`` are r27's (``make supply-maps``, run by ``make
signoff``). The section's headings were then moved to the sign-off notes'
subsection level (``^`` in place of ``~``, which the notes did not use at
that depth and which stopped the reStructuredText reader), and ``make
supply-maps`` on r27's build wrote the committed text again; the figures and
pictures did not change::

    run build/own/supply_run: 46.74 mW at fast_1p32V_m40C (1.32 V) on build/final/maesteg.def, judged at 1.25 times
    VDD: drop 6.58 mV at core_clock_root9286, 0.623 % at 1.25 times the power (limit 2.0 %) pass
    VSS: drop 4.65 mV at clkbuf_2_2_0_core_clock9155, 0.440 % at 1.25 times the power (limit 2.0 %) pass
    SUPPLY PASS: drop and current density of VDD, VSS within limits at 1.25 times the peak power
    VDD: 6 pads carry 31.20 mA (core grid 31.20 mA); worst drop 6.58 mV; doc/drop_VDD.png
    VSS: 6 pads carry 31.17 mA (core grid 31.20 mA); worst drop 4.65 mV; doc/drop_VSS.png

ECO timing against sign-off
---------------------------

::

    mode     corner check    eco_ns signoff_ns  diff_ns  worst endpoint (sign-off's if they differ)
    func     slow   setup    0.4721     0.4725  -0.0004  u_core/u_cmp_bank6/captured[17]$_DFF_P_/D
    func     slow   hold     0.3694     0.3694  +0.0000  scan_lockup_4_10/D
    func     fast   setup    2.3788     2.3785  +0.0003  u_core/u_stub_tx/stub_data[9]$_SDFF_PP0_/SCD
    func     fast   hold     0.1216     0.1216  +0.0000  scan_lockup_4_10/D
    bist     slow   setup    0.4721     0.4725  -0.0004  u_core/u_cmp_bank6/captured[17]$_DFF_P_/D
    bist     slow   hold     0.3694     0.3694  +0.0000  scan_lockup_4_10/D
    bist     fast   setup    2.3788     2.3785  +0.0003  u_core/u_stub_tx/stub_data[9]$_SDFF_PP0_/SCD
    bist     fast   hold     0.1216     0.1216  +0.0000  scan_lockup_4_10/D
    shift    slow   setup    8.5868     8.5861  +0.0007  ring_out
    shift    slow   hold     0.3694     0.3693  +0.0001  scan_lockup_4_10/D
    shift    fast   setup   16.7018    16.7014  +0.0004  ring_out
    shift    fast   hold     0.1216     0.1216  +0.0000  scan_lockup_4_10/D
    capture  slow   setup    8.5867     8.5861  +0.0006  ring_out
    capture  slow   hold     0.3694     0.3693  +0.0001  scan_lockup_4_10/D
    capture  slow   setup   16.8181                      from scan_en to u_core/u_cmp_bank6/captured[24]$_DFF_P_/SCE
    capture  slow   hold     1.3236                      from scan_en to u_core/u_datapath/u_best_two/held_crossing[1]$_DFFE_PN0P_/SCE
    capture  fast   setup   16.7018    16.7013  +0.0005  ring_out
    capture  fast   hold     0.1216     0.1216  +0.0000  scan_lockup_4_10/D
    capture  fast   setup   20.4772                      from scan_en to u_core/u_cmp_bank6/captured[24]$_DFF_P_/SCE
    capture  fast   hold     1.6143                      from scan_en to u_core/u_datapath/u_best_two/held_crossing[1]$_DFFE_PN0P_/SCE
    largest difference 0.0007 ns

Hand-off
--------

``make handoff`` wrote every view into ``build/handoff`` and read each one
back::

    SCAN ORDER PASS: 10 chains, 4541 flops, as the chain record gives them; wrote build/handoff/scan_order.txt
    cmp build/flow/7_eco.def build/handoff/maesteg.def
    cmp build/flow/maesteg.gds build/handoff/maesteg.gds
    check_slow_1p08V_125C:
    netlist: 33800 instances, 58 ports
    sdc func: 3 clocks, 0 queries that match nothing
    sdc shift: 1 clocks, 0 queries that match nothing
    sdc capture: 1 clocks, 0 queries that match nothing
    sdc bist: 3 clocks, 0 queries that match nothing
    spef: unit 1.12 pF, Found 61 unannotated drivers. (0 with loads), clk_core wire 0.000000 pF
    lib slow_1p08V_125C: 58 of 58 ports, 1.08 V, stub_data[0] clock to output 5.67351 ns
    lib typ_1p20V_25C: 58 of 58 ports, 1.20 V, stub_data[0] clock to output 3.41327 ns
    lib fast_1p32V_m40C: 58 of 58 ports, 1.32 V, stub_data[0] clock to output 2.31052 ns
    lef: 2640.0 um by 2640.0 um, 62 of 62 pins with shapes, 93 obstructions, 0 pin shapes under them
    CHECKS PASSED
    check_typ_1p20V_25C:
    (the same lines, with) spef: unit 1 pF, Found 61 unannotated drivers. (0 with loads)
    CHECKS PASSED
    check_fast_1p32V_m40C:
    (the same lines, with) spef: unit 0.88 pF, Found 61 unannotated drivers. (0 with loads)
    CHECKS PASSED
    check_supply_netlist:
    build/handoff/maesteg_pg.v: 33800 instances, ports 23 (4 supply ports added)
    supply pins joined: VDD->VDD 33711, VDD!->VDD 11, VDDARRAY!->VDD 11, VSS->VSS 33711, VSS!->VSS 11, iovdd->IOVDD 78, iovss->IOVSS 78, vdd->VDD 78, vss-
    SUPPLY NETLIST PASS: same instances and signal connections, every supply pin on its rail
    spef_slow_1p08V_125C:
    spef slow_1p08V_125C: equal to build/signoff/full/parasitics/slow_1p08V_125C.spef, 34336 nets
    spef_typ_1p20V_25C:
    spef typ_1p20V_25C: equal to build/signoff/full/parasitics/typ_1p20V_25C.spef, 34336 nets
    spef_fast_1p32V_m40C:
    spef fast_1p32V_m40C: equal to build/signoff/full/parasitics/fast_1p32V_m40C.spef, 34336 nets

The 61 drivers without parasitics are the nets between the bond pads and the
pad cells, which the extraction leaves out as sign-off's does; ``clk_core``
is one of them, so its wire shows 0 pF. The check finds none of them with a
load.

The bad-input targets of the hand-off checks were run once by hand in r27's
build: ``make check-supply-netlist-fails`` (a cell with its VDD pin on VSS),
``make check-scan-order-fails`` (chain 4 cut), ``make check-pinout-fails``
(a stub pad on the west side) and ``make supply-maps-fails`` (one VDD feed
point left out). Each rejected its input::

    == make check-supply-netlist-fails
    SUPPLY NETLIST FAIL: ANTENNA_1 (sg13g2_antennanp) has its VDD pin on VSS, not VDD: VDD on VSS
    SUPPLY NETLIST FAIL: 1 problems
    the supply netlist check rejected the cell with VDD on VSS, as it must
    == make check-scan-order-fails
    chain 4 cut at flop 227, u_core/u_datapath/u_search_issue/stage3_crossing[9]$_DFF_PN0_
    SCAN ORDER FAIL: chain 4: net 1'b0 has 0 drivers
    the scan order trace rejected the cut chain, as it must
    == make check-pinout-fails
    FAIL  east side has 16 pads in the pinout (15)
    FAIL  stubs and clocks on the east side (12 of 12): stub_data[3] on the west side
    check-pinout rejected the stub pad on the west side, as it must
    == make supply-maps-fails
    SUPPLY MAPS FAIL: the VDD pads carry 28.961 mA and the core grid draws 31.202 mA
    supply-maps rejected the missing feed point, as it must

Not run
-------

- ``make mutant-proofs``: it fails while any proof is undecided (five of the
  six survivors, run r22), so neither CI nor ``make signoff`` runs it.
- ``signoff run --release``: it needs an empty ``signoff/pending``, and the
  mutant row stands there.
