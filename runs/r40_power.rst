r40 to r46: release 2.1, power
==============================

Release 2.1 recovers power on release 2.0's die, pad ring, pinout, grid and
function (``doc/plan.rst``, Release 2.1). The grade's limits now hold the
peak workload at 130 MHz at the fast corner to at most 47.5 mW. Release runs
are ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and then ``make
handoff`` in a fresh clone with an empty build folder; trials run in the
working build.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Outcome
   * - r40
     - d0c56ba
     - release 2.0 rebuilt from its release commit
     - same DEF and netlist as r39, GDS equal but for its records' dates; 52.80 mW; SIGNOFF FAIL under both limits on the lock alone (the goal was added after that commit), mutants open
   * - r41
     - working tree before f55c939
     - seed queue and register file gates, to the clock tree stage
     - 45.90 mW at the peak (placement estimate), setup +0.053 ns at slow after repair
   * - r42
     - f55c939, 583701e
     - and the best-two write queue, to the clock tree stage
     - 42.31 mW, setup +0.042 ns; the netlist proved equal to release 2.0's RTL and to its own
   * - r43
     - 4814ebd
     - r42's design through routing and the ECO stage, with a sign-off run of its timing, power, clocks and logic checks
     - 41.29 mW, setup +0.277 ns, hold +0.120 ns; the rtl check stopped on a memory cell, and five clock pins had 154 ps of slew at the typical corner against 150 ps
   * - r44
     - 11fac42
     - release run
     - stopped in routing once r43 had shown both faults
   * - r45
     - b94d7bc (working build)
     - entries as registers of their own, clock leaf move in the ECO stage; layout and the same sign-off groups
     - 41.56 mW, setup +0.096 ns, hold +0.117 ns, every group passed
   * - r46
     - b94d7bc
     - release run
     - SIGNOFF OPEN (mutants) under both limits, 41.56 mW; every own check passed

The runs
--------

r40 rebuilt release 2.0 from a clean clone of its release commit. Its layout
is r39's: the final DEF and netlist are byte-identical, and the GDS differs
only in the date fields of its library and structure records. Both sign-off
runs fail on the lock check alone, because the grade's locked limits gained
the power goal after that commit; 28 checks pass in each, the mutant row is
open, and every own check passes. Its supply run with the memory self-test
as the workload (the configuration of release 2.1, copied into the clone)
measured 55.66 mW during the test, with a drop of 0.770% at 1.25 times that
power and the worst Metal1 rail at 53.0% of the bar, under the register
tree's root buffers by the east clock pad.

r41 and r42 compared the cuts at the clock tree stage against r39's layout
at the same stage, which the report puts at 54.30 mW.

::

    r39 3_cts  total_mW 54.304   register 24.293   clock 12.979
    r41 3_cts  total_mW 45.898   register 18.043   clock 10.955
    r42 3_cts  total_mW 42.307   register 15.308   clock 10.233

r43's partial sign-off showed two faults. The rtl check stopped because an
array written under sixteen gated clocks reads as a memory cell that it
cannot model::

    ERROR rtl          0 of 1 items passed, 34 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The entries became registers of their own, read through a packed vector
(020c5ad). The clock check failed on five crossbar capture registers whose
leaf buffer the tree builder had left 250 to 350 um away::

    FAIL  clocks       22 of 26 items passed, 349 s
            fail slew/func/typ_1p20V_25C: 154.18 ps (at most 150), u_core/u_datapath/u_read_crossbar/capture[143]$_DFF_P_/CLK; 5 of 4623 pins over

The ECO stage now moves a clock buffer whose registers see more than 160 ps
at slow to the free site nearest their middle (4f03dc3, e26ce62, 58fd831);
in r45 it moved one leaf (170 ps at five registers). r45's partial sign-off
then passed every group it ran (gatesim, equiv, rtl, structure, crossings,
clocks, slack, electrical, power) at 41.56 mW.

The proof against release 2.0's RTL (``make equiv-base``) held for r42's
netlist. After the entries were renamed it ended inconclusive on r45's
netlist, after 150 s and again after 768 s with a longer budget, with 1,559
and 1,737 registers without a partner. ``make equiv`` against the release's
own RTL is equivalent, and sign-off's equiv and rtl checks pass.

r46
---

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and then ``make handoff``
from a clean clone of b94d7bc. The layout is r45's: the final DEF and netlist
are byte-identical to the working build's.

::

    SIGNOFF OPEN maesteg_g130 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record
    SIGNOFF OPEN maesteg (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record
    figures: power_mw=41.563 setup_slack_ns=0.096 hold_slack_ns=0.117 (130 MHz)
    figures: power_mw=37.404 setup_slack_ns=1.069 hold_slack_ns=0.117 (115 MHz)
    fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

Own checks, from the run's log::

    SCAN SHIFT PASS: 10 chains, 4547 flops, 128 bits through each
    rtl: FOUR STATE PASS: 27 control signals known in 714 core cycles from crossing edge 2
    netlist: FOUR STATE PASS: 2 control signals known in 714 core cycles from crossing edge 2
    bist-netlist: BENCH PASS on build/final/maesteg.v
    run build/own/supply_run: 41.56 mW at fast_1p32V_m40C (1.32 V) on build/final/maesteg.def, judged at 1.25 times
    VDD: drop 6.20 mV at core_clock_root11724, 0.587 % at 1.25 times the power (limit 2.0 %) pass
    run build/own/supply_run_bist: 44.08 mW at fast_1p32V_m40C (1.32 V) on build/final/maesteg.def, judged at 1.25 times
    VDD: drop 6.78 mV at core_clock_root11724, 0.642 % at 1.25 times the power (limit 2.0 %) pass
    FIGURES PASS: 4 figures within their targets
    SPARE CELLS PASS: 624 cells in 24 clusters, farthest functional cell 576.8 um from a cluster
    ANTENNA PASS: no marker
    largest difference 0.0043 ns

The worst setup path at 130 MHz is the FIFO's write enable from the crossing
domain, ``u_slot_timer/xing_run`` into ``u_stub_ram/u_macro/A_MEN``, at
+0.096 ns in sign-off's timing and +0.1005 ns in the ECO stage's (the
largest difference of the correlation). It does not pass a clock gate. The
worst current-density item is the Metal1 rail at (2274, 1516) under the
register tree's and bank branch's root buffers and the register tree's delay
cells beside the east clock pad, at 47.7% of the bar at 1.25 times the peak
and 48.9% at 1.25 times the self-test's power.

Power by run, from ``make power-report`` on the release layout beside
release 2.0's (r39), in mW::

    run            2.0      2.1
    peak         52.787   41.250   (sign-off 52.80, 41.56)
    peak_window  79.534   69.265
    bist         53.798   42.255
    bist_window  55.739   44.158   (sign-off 55.66, 44.08)
    light        51.332   40.367
    shift        29.743   30.512
    peak_115     47.283   37.138   (sign-off 47.25, 37.40)
    bist_115     48.230   38.071

The report's peak is 0.31 mW under sign-off's on release 2.1 where it was
0.01 mW under on release 2.0. The gated clocks are unknown in the simulator's
four-state run until their enables are set after reset, where sign-off's
two-state run toggles them; the difference was not traced further.

Not run: ``make mutant-proofs`` and ``signoff run --release``.
