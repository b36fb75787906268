r35 to r39: release 2.0, the 130 MHz grade
==========================================

Release 2.0 lays out release 1.2's function anew with the core clock at
7.692 ns (``doc/plan.rst``, Release 2.0) and signs the layout off under the
grade's limits and under the 115 MHz limits. The release runs are ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` and then ``make handoff`` in a
fresh clone with an empty build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Outcome
   * - r35
     - e6de563
     - trial layout at 7.692 ns on release 1.2's floorplan and flow, to the ECO stage, in the working build
     - setup +0.187 ns at slow (sign-off's timing run: +0.191 ns), hold +0.135 ns
   * - r36
     - 51b7012
     - comparator capture registers in the capture regions, bank lead 1.0 ns
     - setup -1.126 ns at global route, -0.506 ns after the ECO stage; taken back
   * - r37
     - e8af9a5
     - release run, stopped in the flow because it had been started without ``--record``
     - not judged
   * - r38
     - dce9c13
     - release run
     - SIGNOFF FAIL under both limits: test-mode hold and removal, and a macro input's slew
   * - r39
     - 95d4bbf
     - release run
     - SIGNOFF OPEN (mutants) under both limits; ``make handoff`` passed

Trial layout, r35
-----------------

Release 1.2's floorplan, placement settings, clock trees and ECO stage,
with every constraint at 7.692 ns, were taken from synthesis to the ECO
stage in the working build at 8 threads. The worst path of each class on
sign-off's wires at slow (``make path-classes``) is in the plan's budget
table (``doc/plan.rst``, Release 2.0). A sign-off run of the timing group
alone on this layout gave::

    figures: period_ns=7.692 setup_slack_ns=0.19089 hold_slack_ns=0.13459
    fail uncertainty/func: xing_clk setup: 0.692 ns (above 0 and at least 0.693)

The uncertainty of the crossing clock, 3% of 23.076 ns, had been written as
0.692 ns; every uncertainty is now rounded up to the picosecond (e8af9a5).
Under the 115 MHz limits the same layout had +1.164 ns of setup slack.

The worst path was bank 4's ``A_DOUT[16]`` into ``u_cmp_bank4/captured[16]``::

    7.061    8.684 ^ u_core/u_bank4/u_macro/A_DOUT[16]
    0.180    8.864 ^ max_cap20998/X (sg13g2_buf_1)
    ...      (five more buffers)
    0.078    9.627 ^ u_core/u_cmp_bank4/captured[16]$_DFF_P_/D
    0.187   slack (MET)

The comparator's capture registers sat at the bank's east end, 291 um from
the pin, and design repair had put six buffers (0.94 ns) into the wire.

Attempt on the read wire, r36
-----------------------------

Commit 51b7012 added each bank's comparator capture registers to its
capture region and cut the bank lead from 1.3 ns to 1.0 ns. Judged at
global route and again after the ECO stage, at slow:

.. list-table::
   :header-rows: 1

   * - Class
     - r35
     - r36 at global route
     - r36 after the ECO stage
   * - bank reads
     - +0.187 ns
     - -1.126 ns (bank 7, seven buffers in ``B_DOUT[15]``)
     - -0.506 ns
   * - paths into the banks
     - +0.447 ns
     - +1.150 ns
     - -0.010 ns
   * - FIFO write enable
     - +0.199 ns
     - +0.614 ns
     - +0.490 ns

The region spans the whole pin edge and holds 64 registers a bank, and the
buffers came back. Both changes were taken back (514a313), as review
finding G1 had warned.

r37 and r38
-----------

r37 (e8af9a5) was stopped in the flow, because it had been started without
``--record`` and the record check would have failed on rows of release 1.1.
The release 1.2 ECO's rows were dropped from ``runs/signoff.csv`` (dce9c13).

r38 (dce9c13) ran through LVS, which passed under both limits, and was
stopped in the DRC's extra decks once three failures were known, the same
under both limits::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core/u_bank6/u_macro/A_BIST_ADDR[5] 0.6264 ns (at most 0.5952)
    fail removal/shift/slow_1p08V_125C: -0.48745 ns (at least 0), ring_rst_n to u_core/u_clock_reset/u_ring_reset_sync/stage2$_DFF_PN0_/RESET_B
    fail hold/capture/slow_1p08V_125C: -0.39394 ns (at least 0), scan_en to u_core/u_ring_if/count[4]$_DFF_PN0_/SCE; 11 of 15020 endpoints miss

Its setup slack was +0.19 ns under the grade's limits. The ECO stage had
buffered bank 6's BIST address pins, but the legalizer had moved the
buffers below the bank, 236 um from the pins on the mirrored bank's top
edge. The test-mode misses came after the CTS stage's test-mode hold
repair: the route stage's setup repair, in the functional mode where
``scan_en`` is free, had sped up the scan enable tree, and the ring tree's
insertion in test mode, 3.75 ns, is set by the register tree that the bank
lead holds back. The fix (95d4bbf) places an input pin's buffer on a free
site in front of the pin, checks every macro pin again on the extracted
wires, and adds a hold repair in shift and in capture on the ECO's wires.
A first version let the legalizer move placed cells and put 42 read data
outputs over 64 fF, and a second inserted a delay cell behind the core
reset mux, which cost the functional recovery paths 0.32 ns (-0.005 ns);
the stage now locks every placed cell and holds the reset trees behind the
reset muxes. On r38's layout the grade's slack and electrical checks then
passed (+0.199 ns, hold +0.138 ns), and the 115 MHz ones too (+1.172 ns).

Release run, r39
----------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` took 100 minutes from a
clean checkout of 95d4bbf, and ``make handoff`` two more. Both exited 0.
The ECO stage and its two test-mode repairs gave the same results as in the
working build::

    after slow setup_wns 0.197 setup_tns 0.000 hold_wns 0.402
    mode shift slow before: setup_wns 8.737 hold_wns -0.487
    reset tree nets held: 559
    mode shift slow after: setup_wns 8.736 hold_wns 0.402
    mode capture slow before: setup_wns 8.736 hold_wns -0.394
    mode capture slow after: setup_wns 8.736 hold_wns 0.402

The two sign-off runs::

    SIGNOFF OPEN maesteg_g130 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record
    SIGNOFF OPEN maesteg (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 130 MHz limits
     - 115 MHz limits
   * - setup at slow, func and bist
     - +0.199 ns (bank 1's ``B_DOUT[18]``)
     - +1.172 ns
   * - setup at slow, shift and capture
     - +8.737 ns
     - +8.737 ns
   * - hold, every mode
     - +0.402 ns at slow, +0.138 ns at fast
     - the same
   * - power at the peak workload, fast corner
     - 52.80 mW
     - 47.25 mW
   * - static drop at the peak
     - 0.57%
     - 0.51%
   * - DRC, LVS, electrical
     - 0 markers, 28 of 28, 37 of 37
     - the same
   * - mutants
     - 24 of 30 (2 proved equal), 20 of 20
     - the same
   * - planted faults
     - 6 of 6 caught
     - 6 of 6 caught

The record check wrote both configurations' rows into ``runs/signoff.csv``
and compared nothing, as a recording run does. The DRC's back-end deck
found the 928 markers where a bond pad meets its I/O cell that sign-off
leaves out, as in every earlier release.

The own checks, at the grade's clock::

    SCAN SHIFT PASS: 10 chains, 4547 flops, 128 bits through each
    rtl: FOUR STATE PASS: 27 control signals known in 714 core cycles from crossing edge 2
    bist-netlist: BENCH PASS on build/final/maesteg.v
    VDD: drop 7.53 mV at core_clock_root12798, 0.713 % at 1.25 times the power (limit 2.0 %) pass
    SUPPLY PASS: drop and current density of VDD, VSS within limits at 1.25 times the peak power
    SPARE CELLS PASS: 624 cells in 24 clusters, farthest functional cell 572.0 um from a cluster
    ANTENNA PASS: no marker
    largest difference 0.0010 ns

The worst current-density item is a Metal1 rail at (2278.53, 1515.78), at
51.8% of 70% of its LEF limit, under the three root buffers of the core
clock and the register tree's eight delay cells beside the east clock pad.

Not run: ``make mutant-proofs`` and ``signoff run --release``. The
memory self-test's supply drop at 130 MHz is not checked, since the supply
check takes the peak workload's power.
