r57 to r60: release 2.2 rebuilt, release 2.3 and its revision register
======================================================================

Run r57 rebuilt release 2.2 from its last commit, and runs r58 to r60 built
release 2.3, which adds ``REVISION`` at ring address 0x06 with nine revision
bits drawn in the layout (``doc/plan.rst``, Release 2.3). Every run named
here is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and then ``make
handoff`` in a fresh clone with an empty build folder, except r58, a trial at
four threads in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Outcome
   * - r57
     - 38f5dd1
     - release 2.2 from its last commit
     - both verdicts SIGNOFF OPEN on the mutant rows, 29 checks passed in each; ``make signoff`` exited 0 with the timing correlation within 6.6 ps; ``make handoff`` passed; ``runs/signoff.csv`` byte for byte as r56's
   * - r58
     - trial
     - release 2.3's RTL, the revision cells placed and drawn, and the trial's two revision steps, at four threads
     - joins of 2_place and 7_eco the same; 0 router and antenna violations; XOR Metal3, then Via2, alone; setup at slow +0.159 ns on the flow's wires
   * - r59
     - dea0453
     - release 2.3 at eight threads; stopped after the ECO stage
     - setup at slow +0.188 ns on the flow's wires, a bank read into the BIST comparator, under the +0.199 ns target
   * - r60
     - e675510
     - release 2.3 with the read capture margin at 0.25 ns
     - see below

Release 2.2 again
-----------------

r57's sign-off record is byte for byte r56's, and every own check passed,
the timing correlation among them (largest difference 6.6 ps), so the make
target exited 0 and release 2.2 stands as recorded. One figure differed: the
115 MHz run caught 23 of 30 mutants where the grade's run and r56 caught 24.
The mutant that holds the self-test's clock gate open out of reset was proved
equivalent in the grade's run and left undecided in the 115 MHz run. The
sign-off command's proof of a mutant stops after about a minute, and r57
shared the machine with the first trial of release 2.3 and two runs of the
sign-off's function checks, so that proof ran out of time in one of the two
runs. The verdicts are the same, since both rows were open.

Revision cells
--------------

Synthesis first dropped the nine high ties, which drive nothing while their
bit is 0; ``set_dont_touch`` on the cells of the generate block keeps all 27.
The layout flow then removed the nine buffers at the timing-driven global
placement, because the flag of synthesis does not reach the layout database,
so the floorplan now marks the cells and the ties' nets ``dont_touch``. The
first drawing used special wires, and legal placement's check then failed on
the Via1 bit ("Blocked layers check failed" on its two ties), whose Metal2
comb covers both tie pins. Drawn as ordinary wires of ``dont_touch`` nets the
joins pass the placement check, the global router makes no guide for them,
and no later routing step changes them: ``make check-revision`` found the
joins of the final DEF the same as at placement in r58 and r60, and rejects a
DEF whose Metal1 join is moved by one site.

The group sits 18.0 um from the register file's response registers in r59 and
r60 (29.8 um in r58), one bit a row, 6.24 um wide and nine rows high.

Setup at 130 MHz
----------------

r59's ECO stage ended at +0.188 ns at slow, on bank 2's read into its BIST
comparator's capture register (``u_cmp_bank2/captured[1]``). That end had more
than the 0.2 ns at which the ECO delays a read capture's clock, so it got no
delay, and the rerouting and hold repair that follow took 12 ps from it. With
the margin at 0.25 ns the same routed database gave 119 delayed capture
clocks against 97 and +0.215 ns at slow, hold +0.085 ns at fast and the SRAM
inputs' hold 0.130 ns, and r60 repeated those figures from a clean checkout.

Release 2.3, run r60
--------------------

Both verdicts are SIGNOFF OPEN with the mutant rows alone (22 of 30 in each,
20 of 20 in control logic), with 29 checks passed and the six planted faults
caught in each. From ``runs/signoff.csv`` and the reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - 130 MHz limits
     - 115 MHz limits
   * - setup at slow, func and bist
     - +0.217 ns
     - +1.190 ns
   * - setup at slow, shift and capture
     - +8.914 ns
     - +8.914 ns
   * - hold, every mode, fast
     - +0.085 ns
     - +0.085 ns
   * - power over the traffic window
     - 69.59 mW
     - 61.50 mW
   * - static drop at that power
     - 0.57%
     - 0.51%
   * - placed cells, cell area, utilization
     - 32,515, 570,828 um2, 53.92%
     - the same
   * - DRC, LVS, antenna, routing
     - pass
     - pass

The ECO stage's timing on the flow's extraction gave +0.215 ns at slow, the
SRAM inputs' hold 0.130 ns at fast, and 1,428 hold buffers. ``make handoff``
passed, with every corner's SPEF equal to sign-off's. The trial of two
revision steps ran on r60's routed database: the joins changed in bit 4 and
then bit 3 alone (``METAL`` 0x010, then 0x018), and the layer XORs showed
Metal3, then Via2, and both together against the release, and nothing else.

Own checks of r60: the scan shift through the ten chains (4,547 flops), four-state, the memory self-test on the final netlist at 130 MHz, drop and current density at 1.25 times the 130 MHz traffic (0.714% drop, Metal1 rail at 42.4% of the bar), the 115 MHz traffic (0.632%, 37.4%) and the self-test (0.566%, 47.0%), the figures, the spare cells (farthest functional cell 570.1 um), ``make check-revision`` and its bad input, the strict antenna deck (0 markers) and the timing correlation (largest difference 2.0 ps) passed.

The trial's bench ran after commit a497bce, which gives the trial's copy of the model the RTL package that it reads for the search width; the first try stopped on the missing file. All 13 cases passed on ``8_revision_2.v`` at 7.692 ns with ``REVISION`` expected at 0x4618, and the release netlist failed the trial's ``config`` case on its two reads of 0x06, seeing 0x4600. Under ``signoff/maesteg_trial.toml`` the trial layout passed LVS (28 items) and the antenna check.

The power windows and the power report passed as well (peak 69.579 mW, workload 41.416, self-test window 43.941, light 40.390, scan shift 24.902, peak at 115 MHz 61.496 mW), and no step of r60's ``make signoff`` failed. ``make handoff`` ran beside the power report, after the final views were written, and passed. The trial layout passed sign-off's DRC (3 items, in 4,185 s) under ``signoff/maesteg_trial.toml``.
