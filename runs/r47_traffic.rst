r47 to r56: release 2.2, traffic power and balanced gated trees
===============================================================

Release 2.2 takes sign-off's power and the supply checks over the workload's
traffic window, balances the trees behind the register clock gates, clocks
the FIFO's write port with the registers and repairs hold only where it is
needed (``doc/plan.rst``, Release 2.2). The grade's goal is now at most
71.5 mW over the window. Trials r49 to r54 ran from release 2.1's placement
in folders of their own (``make`` is not used for them, since their clock
tree script differs from the tree's); the release run is ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` and then ``make handoff`` in a fresh
clone with an empty build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Outcome
   * - r47
     - ba8ce72
     - sign-off's bench, placement, power and ir groups over the new windows on release 2.1's layout (``make supply-run``, ``supply-run-115``)
     - 69.66 mW at 130 MHz, 61.57 mW at 115 MHz; drop at 1.25 times 0.74% and 0.65%, worst Metal1 rail at 47.7% and 42.2% of the bar
   * - r48
     - d0c56ba, windows added in the clone
     - the same groups on release 2.0's layout (run r40's build)
     - 79.92 mW at 130 MHz, 70.64 mW at 115 MHz; drop at 1.25 times 0.86% and 0.76%, rail at 51.8% and 45.8%
   * - r49
     - trial
     - gated trees built before the register tree
     - gated registers 0.025 ns after the ungated at slow; skew 0.352 ns; 1,935 hold buffers; setup +0.180 ns (bank read)
   * - r50
     - trial
     - the gates on a branch of their own from the pad, matched on their registers
     - skew 0.159 ns at the clock tree stage, 0.352 ns at the end; 2,236 hold buffers; setup -0.879 ns (a bank's BIST address)
   * - r51
     - trial
     - r49 with the FIFO's ``A_CLK`` on the register tree
     - FIFO write enable +0.839 ns; setup +0.084 ns (crossing paths through hold delay cells)
   * - r52
     - trial
     - r51 with the 0.1 ns hold margin at the SRAM inputs alone
     - 1,210 hold buffers; setup +0.146 ns (bank read)
   * - r53
     - trial
     - r52 with hold repair keeping 0.25 ns of setup slack on routed wires
     - 1,231 hold buffers; setup +0.204 ns (bank read); SRAM inputs keep 0.198 ns of hold
   * - r54
     - 09fad1b (flow), trial folder
     - the release flow at eight threads
     - the same layout figures as r53
   * - r55
     - 09fad1b
     - release run
     - SIGNOFF OPEN under both limits, mutants only, 29 passed each; the record (``runs/signoff.csv``), drop maps and supply notes were kept, the rest of its build was lost when its machine stopped
   * - r56
     - 09fad1b
     - release run, repeated
     - the same verdicts and record as r55; every own check passed but the timing correlation, which stopped on an unread line; passed on r56's build at 72d5523

Traffic power
-------------

r47 and r48 ran sign-off's bench, placement, power and ir groups with the
new windows on the layouts of releases 2.1 and 2.0 (release 2.0's from a
clone of d0c56ba with the windows added to its configurations, not
committed there). Over the traffic the chip draws about 1.7 times its
whole-run figure, since the bank reads, the stub outputs and the logic work
only then; the clock network and the registers' clock pins barely change.

.. list-table::
   :header-rows: 1

   * - Layout
     - 130 MHz window
     - 130 MHz whole run
     - 115 MHz window
     - drop at 1.25 times, 130 MHz window
     - worst item, share of the bar
   * - release 2.0 (r48)
     - 79.92 mW
     - 52.80 mW
     - 70.64 mW
     - 0.86%
     - Metal1 rail by the east clock pad, 51.8%
   * - release 2.1 (r47)
     - 69.66 mW
     - 41.56 mW
     - 61.57 mW
     - 0.74%
     - the same rail, 47.7%
   * - release 2.2 (r55)
     - 70.06 mW
     - 41.86 mW (power report)
     - 61.92 mW
     - 0.76% (VDD; VSS 0.52%)
     - the same rail, 50.1%

The worst rail carries nearly the same current over the window as over the
whole run (47.7% against 47.7% of the bar in release 2.1), because it feeds
the clock root cluster, whose load does not follow the data. The straps,
rings and pad connections rise by about half, and all stay under a
quarter of the bar. The power report's window agrees with sign-off's within
0.01 mW on both layouts once the report counts unknown time as low (F6).

Gated trees, FIFO write clock and hold repair
---------------------------------------------

Release 2.1's gated registers were 0.71 ns late at slow: their gates hung
at the leaves of the register tree, 0.248 ns of gate delay and 0.404 ns of
tree behind them, because the builder sized the register tree before the
gated trees existed. Built first, the gated trees give the builder their
delay, and it taps each gate early by that much (r49, gated registers
0.025 ns after the ungated). The branch of their own (r50) balanced them as
well at the clock tree stage, but cost 100 leaf buffers and 2 mW there and
lost its skew in routing, and was dropped.

The worst 130 MHz path of releases 2.0 and 2.1 runs from ``xing_run`` into
the FIFO's ``A_MEN``. Its report in release 2.1 at slow::

    u_core/u_slot_timer/xing_run$_SDFFE_PP0P_/Q    3.484
    hold15736/X (sg13g2_dlygate4sd3_1)    0.708    4.207
    hold15737/X (sg13g2_dlygate4sd3_1)    0.617    4.824
    ...
    u_core/u_stub_ram/u_macro/A_MEN                7.894
    u_core/u_stub_ram/u_macro/A_CLK                9.130   (bank branch)
    inter-clock uncertainty                       -0.731
    slack (MET)                                    0.100

The two delay cells serve the hold path from ``xing_run`` into the FIFO's
read pointer, which needs 0.55 ns more than the skew at fast, and sit before
the branch that leads to the write enable; the hold repair at the clock
tree stage placed them there with only 0.05 ns of setup kept in hand. The
FIFO's write clock also took the bank lead. With ``A_CLK`` on the register
tree (r51) the write enable gained 0.43 ns, and the next paths were other
crossing paths padded the same way, with up to 3 ns of delay cells at slow
(``u_slot_timer/slot`` into the top writer's empty address, +0.084 ns).
Holding the 0.1 ns hold margin at the SRAM inputs alone (r52) stopped the
ECO stage from padding every end to +0.1 ns (1,975 to 1,210 hold buffers),
and hold repair on routed wires keeping 0.25 ns of setup (r53) moved the
delay cells onto the short branches: the write enable ended at +1.208 ns
and the worst path is a bank read at +0.204 ns.

Release run
-----------

Run r55, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
clone of 09fad1b, finished both sign-off runs, SIGNOFF OPEN with the mutant
row alone under each limit, 29 checks passed each, and wrote
``runs/signoff.csv``, the drop maps and ``doc/supply.rst``. The machine
stopped before the rest of its output was read, and its build folder was
lost.

Run r56 repeated it from a fresh clone of 09fad1b with an empty build
folder, then ran ``make handoff`` and ``make picture``. Its sign-off record
is byte for byte r55's. Both verdicts are SIGNOFF OPEN with the mutant row
alone (24 of 30, the same six survivors as release 2.1), 29 passed under
each, the six planted faults caught. Sign-off's figures: power over the
window 70.06 mW at 130 MHz and 61.92 mW at 115 MHz, setup at slow +0.211 ns
(130 MHz) and +1.184 ns (115 MHz), hold +0.075 ns at fast, cell area
566,775 um2, utilization 53.81%, 0 DRC markers, LVS 28 of 28. The own checks
passed: scan shift (10 chains, 4,547 flops), four-state, the memory
self-test netlist run, supply at the 130 MHz and 115 MHz traffic and the
self-test (0.76%, 0.67% and 0.66% drop; worst Metal1 rail at 50.1%, 44.3%
and 51.3% of the bar), figures, spare cells (farthest functional cell
576.5 um), both power windows and the power window check's bad input, the
power report and its bad input, and the strict antenna deck (0 markers).
``make handoff`` passed.

The timing correlation failed: the ECO stage's corner reports gained a
``macro_input_hold`` line with 09fad1b, and ``scripts/compare_timing.py``
stopped on it as an unread line, which made r56's ``make signoff`` exit
with an error. Commit 72d5523 reads the line; run on r56's build the
correlation passed, the largest difference 6.6 ps (func slow setup, +0.204
against +0.211 ns), and the SRAM inputs keep 0.198 ns of hold at fast. A
clean ``make signoff`` at 72d5523 has not been run.

The power report on r56 (``make power-report``, fast corner, mW): peak
window 70.05, whole run 41.86, self-test 42.60 (whole run) and 44.48 (its
window), light case 40.82, scan shift 24.89; at 115 MHz the window 61.91,
the whole run 37.67 and the self-test 38.38. Clock power over the window
is 10.06 mW against release 2.1's 9.67 mW.
