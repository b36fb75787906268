r24: make signoff from a clean checkout, SIGNOFF OPEN with the mutant bar only
==============================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 0b7d3a9 with an empty build folder: synthesis, the flow to the
filled GDS with seal ring, the ECO's timing of every mode at slow and fast
and the clock tree report, the supply run (bench, placement, power and
drop), the whole sign-off run in the four modes at the three corners, the
project's own checks on the final netlist and the comparison of the ECO's
timing with sign-off's. It took 58 minutes, 45 of them in sign-off's DRC.
``runs/signoff.csv`` is the record that this run wrote.

Every check passed except the mutant bar, which stays in
``signoff/pending`` after the three attempts of r20, r21 and r22, so the
verdict is OPEN and the design is not signed off::

    PASS  electrical   37 of 37 items passed, 136 s
    PASS  slack        84 of 84 items passed, 144 s
    PASS  ir           2 of 2 items passed, 533 s
    PASS  routing      6 of 6 items passed, 599 s
    OPEN  mutants      1 of 2 items passed, 639 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  lvs          28 of 28 items passed, 1516 s
    PASS  drc          3 of 3 items passed, 2681 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 55 s
    SIGNOFF OPEN maesteg (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record

The own checks passed::

    SCAN SHIFT PASS: 10 chains, 4541 flops, 128 bits through each
    rtl: FOUR STATE PASS: 27 control signals known in 714 core cycles from crossing edge 2
    netlist: FOUR STATE PASS: 2 control signals known in 714 core cycles from crossing edge 2
    bist-netlist: BENCH PASS on build/final/maesteg.v
    SUPPLY PASS: drop and current density of VDD, VSS within limits at 1.25 times the peak power
    FIGURES PASS: 4 figures within their targets

Findings on r19, each with its figures before and after
-------------------------------------------------------

1. ``scan_en`` in the capture mode. It was held at 0 by case analysis in
   both test modes, so its tree to the 4,541 scan-enable pins was timed in
   no mode. It is now a tester input on ``scan_clk`` in ``capture``, with
   16 ns and 2 ns.

   ====================================  =============  =====================
   capture mode                          r19            r24
   ====================================  =============  =====================
   timed endpoints (all modes)           52,623         57,165
   case analyses                         13 exceptions  12 exceptions
   scan_en setup, slow / fast            not timed      +16.818 / +20.477 ns
   scan_en hold, slow / fast             not timed      +1.324 / +1.614 ns
   capture setup and hold (worst)        +8.590 /       +8.586 /
                                         +0.122 ns      +0.122 ns
   ====================================  =============  =====================

2. The ECO's extraction. The ECO now extracts with the kit's OpenRCX rules,
   scales the capacitance to 1.12 and 0.88 for the slow and fast corners
   and reads the platform's cell Liberty, as sign-off does; every mode is
   timed afterwards at each corner in a session of its own
   (``make timing-correlation``)::

       mode     corner check    eco_ns signoff_ns  diff_ns  worst endpoint
       func     slow   setup    0.4721     0.4725  -0.0004  u_core/u_cmp_bank6/captured[17]$_DFF_P_/D
       func     fast   hold     0.1216     0.1216  +0.0000  scan_lockup_4_10/D
       shift    slow   setup    8.5868     8.5861  +0.0007  ring_out
       capture  fast   setup   16.7018    16.7013  +0.0005  ring_out
       largest difference 0.0007 ns

   In r19 the ECO's own report gave setup +0.029 ns at slow where sign-off
   gave +0.474 ns, with another path as the worst. The first run with the
   new extraction (r23) showed the ECO buffering a bank's clock pin, which
   is now left to the tree (r23).

3. The power corner. The peak workload's power is taken at the fast
   corner, where the supply current is highest; the plan (Power grid) and
   the sign-off notes (Supply grid) give the reason.

   =============================  =================  ====================
   figure                         r19 (typical)      r24 (fast)
   =============================  =================  ====================
   power at the peak workload     37.65 mW           46.74 mW
   static drop VDD / VSS          5.94 / 4.14 mV     6.58 / 4.65 mV
                                  0.50% / 0.35%      0.50% / 0.35%
   drop at 1.25 times             0.62% / 0.43%      0.62% / 0.44%
   worst rail (Metal1)            42.2%              45.3%
   worst ring segment             12.2%              13.7%
   worst via array (TopVia2)      10.1%              11.4%
   =============================  =================  ====================

   Shares are of 70% of the LEF limit at 125 C, at 1.25 times the power.

4. Clock trees. ``make clock-trees`` measures them on the final database
   at slow and fast; the figures are in the plan (Clocks, Clock trees) and
   the README. At slow: register tree 3.036 ns of insertion and 0.300 ns of
   skew over 3,734 pins, bank branch 1.681 ns and 0.135 ns, banks 1.355 ns
   ahead of the registers, the crossing tree 0.046 ns ahead of the
   register tree, and at the worst core-to-crossing path the capture clock
   0.128 ns before the launch clock. r19 stated none of these.

5. Planted faults. The run's ``faults`` check had nothing to judge in r19
   (N/A). It now plants the five bad inputs of the own checks, each of
   which passed on the clean copy and failed on the planted one::

       broken_scan_chain     SCAN SHIFT FAIL: 1 of 10 chains wrong
       cut_read_bit          BIST FAIL: build/final/maesteg.v (exit 0), after BENCH FAIL
       missed_latency        FIGURES FAIL: 1 of 4 figures missed or missing
       raised_strap_current  SUPPLY FAIL: 1 over the limits
       rotated_fifo          FAIL  FIFO unrotated (E)

Figures
-------

=============================  ============  ============
Figure                         r19           r24
=============================  ============  ============
setup, worst over all modes    +0.474 ns     +0.472 ns
hold, worst over all modes     +0.122 ns     +0.122 ns
placed cells                   33,869        33,710
cell area                      563,070 um2   560,035 um2
utilization                    53.72%        53.64%
wire length                    3.177 m       3.180 m
DRC, LVS, routing              0, 28/28, 0   0, 28/28, 0
coverage, lines / branches     99.3 / 98.5%  99.3 / 98.7%
mutants                        24 of 30      24 of 30
=============================  ============  ============

Repeat, r25
-----------

The proofs of the surviving mutants, the records and the documents were
committed after this run. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
from a fresh clone of the resulting commit 39cd752, with an empty build
folder, gave the same verdict (29 passed, mutants open), the same
``runs/signoff.csv`` to the last digit and the same final DEF byte for
byte. The GDS differs only in the date in its header. It took 53 minutes.

Not run
-------

The kit's stricter antenna deck is not yet a step of the flow. Derived by
hand from the kit's antenna deck so that a diode counts only where it
protects the gate, it ran once on this run's GDS outside the flow (43
minutes) and found no marker in any rule. ``make handoff`` was not run on
this layout.
