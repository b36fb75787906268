Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. The findings below held for the plan, and the plan was changed as given. Each row names the test or run that covers it. Case names refer to the testbench runs in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - At the peak workload four stubs a slot enter the FIFO and one leaves. With drop-when-full alone the FIFO fills after about 86 slots and every stub then leaves about 512 crossings late, while its 4-bit tag names a crossing only within 16.
     - The FIFO word carries the crossing number. The reader discards and counts every stub that would leave more than 14 crossings after its slot, and stubs that find the FIFO full are dropped and counted.
     - ``overload`` and ``workload``: every stub's tag and slot against the model, ``STUBS_DISCARDED`` and ``STUBS_DROPPED`` read over the ring
   * - R2
     - high
     - The banks keep their contents through reset and power up random. After ``rst_n`` an old entry can match a restarted crossing in ring index and stamp and become a phantom stub, and about 2.4% of random entries decode as valid clusters.
     - The seed carries the 10-bit crossing number. After every core reset all 512 addresses of the eight banks are cleared before any word is accepted, and the scrubber keeps every stale entry younger than the stamp's range.
     - gate-level runs from random starts (sign-off's gatesim), ``reset_chip``, ``wrap``
   * - R3
     - high
     - ``rst_n`` through a two-flop synchronizer releases on one of two crossing edges, so the beats of every front-end word can swap. A crossing-domain reset released from the ring clock loses the phase the same way.
     - ``rst_n`` is timed as an input on ``xing_clk``, and slot 0 starts at the first edge at which it is seen high. The slot phase and counters are reset by ``rst_n`` alone, and domain resets are applied at slot boundaries.
     - ``reset_chip`` (release on both parities of the old slot grid), ``reset_domains``; ``rst_n`` listed with the front-end ports in the constraints
   * - R4
     - medium
     - With 8.695 ns and 26.086 ns the periods are not exactly 3:1, and the timer times core-to-crossing paths over 1 ps.
     - The constraints derive the crossing period and the stub output delay from the core period.
     - sign-off timing of the core-to-crossing paths over one core period
   * - R5
     - medium
     - Both crossings of a slot close together and may bring four stubs while one leaves. In crossing order the later crossing's first stub leaves 12 crossings after its last word. Two top clusters in one bank also need two write cycles.
     - Each crossing's best stub is written ahead of either second stub, output slots are aligned to input slots, and the write step has two cycles.
     - ``latency``: both crossings of a slot yield stubs and both top clusters fall in one bank; ``FIGURE latency_crossings``
   * - R6
     - medium
     - A row-B seed near half-strip 0 asks for negative groups, which wrap to the far end of the sensor and give a phantom stub. At the high edge group 64 overflows the address.
     - Windows are clipped to half-strips 0 to 511 and groups 0 to 63.
     - ``edges``: seeds at both edges of both rows with clusters at the far end
   * - R7
     - low
     - A row-A and a row-B seed at the same half-strip can pair with one top cluster at equal magnitude, and the ranking could not order them.
     - Rank by magnitude, then row, then seed half-strip, then top half-strip.
     - ``edges``: equal-magnitude candidates from both rows
   * - R8
     - high
     - A 2,470 um die leaves 245 um from the die edge to the core, but seal ring, bond pads and I/O cells need about 290 to 320 um, and the west side's 23 pads need 1,840 um of 1,830 um.
     - A die of about 2,700 um for a core of about 2,020 um, with room for 26 pads a side.
     - the floorplan with pad ring and seal ring; the floorplan check holds pads per side and the ring-to-core clearance
   * - R9
     - medium
     - Utilization counted over the core less the keep-out differs by about 2 points from the figure that sign-off reports.
     - Utilization is standard cells without fill plus every macro, the monitor included, over the core area.
     - the floorplan check, compared in the README with sign-off's utilisation
   * - R10
     - medium
     - The FIFO rotated a quarter turn has its Metal4 supply pins parallel to the Metal5 straps, so its supplies stay unconnected.
     - The FIFO is placed unrotated in the southeast.
     - the placement flow's unconnected-supply check, ``signoff run --early``, the macros check
   * - R11
     - medium
     - *P* set by cell count alone can fall below what the windows need, so four seeds need more than a slot's six cycles and the queue overflows.
     - *P* stays within 3 to 6, and the peak workload uses the widest window that fits *P* groups at any alignment, 8\ *P* - 7 half-strips.
     - ``workload``: ``FIGURE seeds_per_crossing`` of 2.0 with no seed dropped; ``overload`` for wider windows
   * - S1
     - high
     - A scrubber that reads an entry, then writes it back as empty when its stamp is old, loses a cluster that is written to the same address between its read and its write. Short tests rarely hit this.
     - The scrubber never reads. For each crossing it writes the empty entry at ring index *x* - 32 and group row *x* div 64, far from any crossing that is written or searched, and visits every address once in 512 crossings.
     - ``wrap``: clusters written next to the scrubbed ring index survive; an assertion that no scrub address equals a live ring index
   * - S2
     - medium
     - In test mode every domain runs on ``clk_core``. During the capture cycle a ring register feeding a core register is a real path, but the functional modes time it only as a bounded asynchronous crossing and shift mode times only the scan paths, so a hold failure there would go unseen.
     - A ``capture`` mode (``test_mode`` high, every register on ``scan_clk``, ``scan_en`` a tester input) is timed at the sign-off corners without the functional asynchronous exceptions.
     - sign-off timing in the ``capture`` mode
   * - S3
     - medium
     - A crossing-domain reset held for about 513 slots keeps FIFO entries whose slot then looks young again modulo 512, so stubs 1,026 crossings old leave with tags that name recent crossings.
     - The FIFO reader keeps a record of the first entry of each of the last six slots, and the records of older slots lapse as the slot counter runs on through the reset. At the first output slot after the release every entry ahead of the oldest live record is discarded, whatever the length of the reset.
     - ``reset_domains``: a crossing-domain reset held for more than 512 slots with stubs waiting in the FIFO, no stale stub after the release and ``STUBS_DISCARDED`` read during and after the reset
   * - S4
     - medium
     - A start bit lost after ``ring_rst_n`` makes the chip frame the rest of the stream from a later 1, and a cut frame can pass its parity and execute as a write to ``CONTROL``.
     - ``ring_rst_n`` resets the whole chain together, and ``ring_in`` must be idle from 32 ring cycles before the release to the fourth edge after it.
     - ``reset_domains``: ring resets with idle input around the release
   * - S5
     - medium
     - The read-path budget used the typical clock-to-output, and placement leaves the bank read 0.3 ns short, while an earlier bank clock costs the same on every bank input.
     - The plan budgets a 0.5 ns bank clock advance and the paths into the banks against it, and the BIST command is registered beside each macro.
     - placed timing (runs r10 and r11) and the clock tree run
   * - S6
     - low
     - The text put a slot's only stub of crossing 2\ *k* - 1 in output slot *k* + 4, but with one seed it leaves in *k* + 3.
     - The latency paragraph states when a stub makes slot *k* + 3.
     - ``latency``, with every split of seeds over the two crossings
   * - S7
     - low
     - The reason given for the seed deadline was off by one cycle.
     - The deadline stays at *C*\ :sub:`k` + 24 and its reason is a cycle of margin.
     - ``overload``: seeds dropped at the deadline
   * - S8
     - low
     - The ready edge of a second stub was undefined when the other crossing's seeds were all dropped.
     - Rule 6 counts searched seeds only.
     - ``overload``
   * - S9
     - low
     - The text said second stubs are discarded first at overload, while only the best stub of each slot's first crossing is sent.
     - The text states what is sent.
     - ``workload`` and ``overload``
   * - S10
     - low
     - After the memory self-test the factor tables hold zero, every candidate passes the pT limit, and unfiltered stubs with bend 0 would leave.
     - Software closes the windows before the test and reloads the tables before opening them.
     - ``bist``: the tables read 0 after the test and are reloaded before traffic resumes
   * - S11
     - low
     - A ring write that ends just before a short ``rst_n`` pulse could still execute after the release.
     - The outcome is stated as free within 8 ring cycles.
     - none; the order is free

The plan left some behaviour to the designers. It is fixed in :doc:`interface`: BIST holds the core in reset and keeps every macro idle in the cycle before and after its BIST enable changes; the factor tables hold zeros after BIST and must be loaded again; a FIFO entry is read only after it has been written, so the reader never reads the address being written; a front-end parity error discards the word and is counted; a double bank error makes the entry empty and is counted; counters are 16 bits and saturate; a configuration write takes effect within 8 ring cycles of its frame; a slot's close needs no issue cycle of its own.

Spare-cell pool
---------------

The spare-cell section of the plan was reviewed in the same way, against the specification and the plan alone: congestion and the grid around the clusters, antennas on the tie nets, clock load and skew, scan, equivalence, LVS and fill. The plan was changed as given.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - Every spare flop was on the core clock, while the ring interface and its status counter run on ``ring_clk`` and the front-end receivers and slot timer on ``xing_clk``. A ring-domain bit built from a core-clock flop would cross an asynchronous boundary without a synchronizer.
     - The second flop of each zone cluster hangs on the crossing tree west of the core's centre and on the ring tree east of it. A domain's bit is built only from a flop of its own tree.
     - ``make clock-trees`` in run r30: 44 spare flops on the register tree, 2 on the crossing tree and 2 on the ring tree; ``check-spares``: every spare clock on a clock net
   * - P2
     - medium
     - The plan joined the spare clocks to the clock pad's net, which drives the bank branch, the register tree and the gated trees, so the spare flops seemed to form an unmatched fourth branch.
     - The text states that the tree stage moves them behind the register tree's root like every register on that net.
     - run r30, ``cts.log``: 3,784 sinks on the register tree (3,740 before)
   * - P3
     - medium
     - Scan replaces every register, so the stitch could take the 48 spare flops, and the chains would no longer hold 4,541 flops.
     - The stitch and the scan record leave every ``spare_c`` instance out, and the Test section says so.
     - ``scan-shift`` on the final netlist of run r30: ten chains, 4,541 flops; ``check-spares``: scan inputs and enables on tie nets
   * - P4
     - low
     - A spare flop stitched into a chain beside a flop of another clock tree can miss shift hold by about 0.13 ns at the fast corner, and the pool has no lock-up latch.
     - A change stitches a spare flop only next to a flop of the same tree, and the new chain length becomes that release's scan figure.
     - none yet; the shift mode of the sign-off run of the change that first uses a spare flop
   * - P5
     - low
     - A change wire of 572 um into a spare ``sg13g2_a21o_1`` input has an antenna ratio near 537 against 200, and a metal-only change cannot add a diode.
     - Two ``sg13g2_antennanp`` cells in every cluster, tied low until a change uses them.
     - ``check-spares`` (mix and ties) in run r30; the change itself in the sign-off run of the change that uses them
   * - P6
     - low
     - The check's rule that every spare input sits on a tie net contradicts the spare flops' clocks, and after a change the used spares break it too.
     - Clock pins are held to a clock net instead, and ``check-spares --used`` leaves out the spare cells that a change lists.
     - ``check-spares`` and ``check-spares-fails`` in CI and in run r30


The port-mask change of release 1.2 (:doc:`plan`, Release 1.2) was reviewed in the same way, against the specification and the plan alone: the function at mode changes and resets, the clock domain of each new register, scan, equivalence, timing and hold, antennas and DRC of the ECO's routing, fill and the base layers. The plan and the specification were changed as given.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - medium
     - The mask registers stayed out of the chains with scan enable and scan input tied low, so they load from D in every shift cycle. Their write select comes from ring command registers that hold moving chain data, so a register can load a 1 during shift, and in the capture cycle a masked ``rowa0`` word that a pattern expects as valid captures 0. Regenerated patterns would see the mask as unknown and lose the receivers' parity and width cones.
     - The six registers join the chains, each cluster's between two chained registers of the register tree near it, with their scan enable; the chain record of release 1.2 is traced from the ECO's netlist.
     - ``scan-shift`` on the final netlist of run r32 with the new chain record; shift and capture timing in the sign-off run; the hand-off's scan order
   * - M2
     - medium
     - The plan took each mask register's reset from the nearest register of ``reg_file`` by distance, which no check tied to the chip reset. A register on the ring or core reset there would clear the mask on ``ring_rst_n``, ``CORE_RESET`` or BIST, against the specification.
     - ``scripts/eco_nets.py`` finds the chip reset's nets by function (the registered ``rst_n``, or ``rst_n`` in test mode), and the ECO takes the nearest of those alone.
     - sign-off's ``equiv`` (each register's reset) and ``gatesim`` of the ``mask`` case on the final netlist in run r32, which holds the mask through those resets
   * - M3
     - high
     - The base-layer comparison is against release 1.1 as this checkout rebuilds it, and the hashes covered only its DEF and netlist. A changed cell layout in the kit or a new streaming and fill tool would change the rebuilt 1.1 and 1.2 alike, and the comparison would pass new metal masks over base layers that differ from the 1.1 wafers.
     - ``eco/base.sha256`` also holds the hashes of the kit's and platform's cell layouts and seal ring script and the KLayout version, and the ECO stops on any difference (``make eco-base-fails`` shows it).
     - ``make eco-base-fails`` and the base record check in every ECO build, run r32
   * - M4
     - medium
     - After a tool change the rebuilt release 1.1 differs from the recorded one and release 1.2 can no longer be built.
     - None in the project: a release built with other tools is a new base, and the ECO must stop rather than draw metal masks over it. The hand-off's GDS and DEF of each release are the reference kept for mask orders.
     - the base record check; ``README.rst``, Release 1.2
   * - M5
     - low
     - The specification said the other ports' stubs and counters are exactly those without the mask, which contention contradicts: with ``rowa0`` masked, a crossing's second stub can come from ``rowa1`` where it came from ``rowa0``, and seed drops change.
     - The chip works as if the masked port sent an empty word, contention included; all bits of one write take effect together; ``FE_PARITY_PORTS`` bits set before a port was masked stay set.
     - the ``mask`` case, whose every stub and counter read is the reference model's

Two further cases showed no fault. The ring-to-core bound is set between clocks (``constraints/crossings.sdc``), so it covers the spare registers too, and the ECO stage compares the instances before and after in both directions.

The 130 MHz grade of release 2.0 (:doc:`plan`, Release 2.0) was reviewed against the specification and the limits of both grades alone, before the release layout: the budget of each class of path at 7.692 ns, the bank lead, the rules of the specification that are stated in time, the I/O at 43.3 MHz, power and drop, test, and what one layout must meet under both limits.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - The plan cut the bank lead from 1.3 to 1.0 ns on the promise that the comparator capture registers, held to their bank's capture region, would shorten the read wire. The region spans the whole 685 um pin edge, so a register can still land 290 um from its pin, and with the buffers back the bank reads lose 0.3 ns and fail. Only each class's worst path was reported, so a bank read between +0.19 and +0.3 ns would fail unseen, and the lead cut also takes hold margin into the macros at the fast corner.
     - The change was tried (run r36) and failed as the case says: design repair strung seven buffers into bank 7's read data and the reads ended at -0.506 ns. The release layout keeps the trial's placement and the 1.3 ns lead. ``make path-classes`` reports each bank's worst read, and the plan gives the lead bank by bank.
     - run r36 (failed); the bank reads and fast-corner hold of the release run r39 in both sign-off runs; ``make path-classes`` on r39
   * - G2
     - medium
     - The plan gave the crossing paths 0.693 ns plus the 0.5 ns alignment in one table and only the alignment in another, and an inter-clock uncertainty replaces the clocks' own. The constraints also wrote 3% of 23.076 ns as 0.692 ns, which the grade's sign-off rejects against 0.693 ns.
     - The constraints set each inter-clock uncertainty to the 0.5 ns alignment plus 3% of the capturing clock's period, rounded up to the picosecond, and the plan's table says so.
     - sign-off's ``sdc`` check under both limits in run r39, which the trial's timing run failed on 0.692 ns before the fix; the FIFO read class in r39
   * - G3
     - medium
     - Scan captures at 25 MHz and the memory self-test at the core clock exercises the macros and the comparators alone, so a die with a logic path 0.25 ns slow passes every production test and fails at 7.692 ns.
     - Not fixed in release 2.0: there are no transition-fault patterns and no capture mode at the core clock. The integration notes ask the tester to run the workload case at 130 MHz at the slow corner's supply before a die is sold at the 130 MHz grade.
     - none; listed as open in the README
   * - G4
     - low
     - The specification gave only the 115 MHz periods and an output delay of 14.085 ns, so a receiver budgeted from it at 43.3 MHz would expect the stub data 3 ns early.
     - The specification's Speed grades table gives both grades' periods, output delay, acceptance, self-test time and the ring window in slots.
     - the grade's bench at 7.692 ns on ``tests/cases_130`` and the grade's sign-off in run r39
   * - G5
     - low
     - A release 1.2 die clocked at 130 MHz reads the same ``ID`` as a release 2.0 die, so software cannot refuse a part that was signed off at 115 MHz only.
     - Not changed: release 2.0 keeps release 1.2's function, which the frozen testbench checks, ``ID`` included. The grade is told by the part's marking and the hand-off, and a revision field needs a change of the specification.
     - none; listed as open in the README

Points that the review found unclear were settled as follows. The lead is given for each bank, not as one figure. The macros' minimum clock pulse width is 0.4 ns at the slow corner in their Liberty, against half periods of 3.85 ns. The ring reset's one-period bound is a class of its own in ``make path-classes``. Capture mode is timed on the 40 ns scan clock under both limits, from the shared part of the sign-off configuration. The memory self-test touches all eleven macros in every cycle, while the supply check runs at 1.25 times the peak workload's power, so the drop during the self-test at 130 MHz is not checked.

The power plan of release 2.1 (:doc:`plan`, Release 2.1) was reviewed against the specification and the limits of both grades alone, with the RTL changes of its first cuts, before the release layout: what each clock gate holds in every cycle (resets, the core-alone reset, the BIST hold, counter clears and saturation), the gates' enables, scan, what equivalence can prove, the power estimates and the workloads that they rest on, and the supply check of the memory self-test. No case was found in which a gated register holds another value than before while ``scan_en`` is low.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - medium
     - A gate's enable is checked against the gate's clock pin, which sits at least one buffer level and the gate's own delay ahead of its registers, so the enables form a new class of path. The seed queue's entry enable is an add and a compare of the head and count, not two levels of logic as the plan said, and the best-two queue's push decode sits behind the best-two loop.
     - ``make path-classes`` reports the worst enable of every clock gate as the class ``clock_gate_enables``, at slow with sign-off's extraction from the ECO stage on. The plan's cost column no longer claims two levels.
     - the class in the release run; +1.487 ns at the clock tree stage of r42 (the BIST gate; every register gate has more)
   * - L2
     - low
     - The register file's estimate took every counter as stopped at the peak, but the seed, cluster and stub counters count in most slots, so the cut is nearer 1.9 mW than 2.1 mW.
     - The trials measured each cut: the register file's registers fell from 2.17 to 0.44 mW in r41, and the plan gives the trials' figures.
     - runs r41 and r42 (``make power-report POWER_STAGE=3_cts``)
   * - L3
     - medium
     - The goal's figure averages the whole workload run, and the traffic window is less than a fifth of it, so the "peak" shows the banks read in 12% of cycles rather than the rate of a slot full of seeds.
     - The goal is the limits' figure, as sign-off takes it over the whole run, and is kept as defined. The report adds the bench's measurement window of the workload (``peak_window``) beside it, so the power of the traffic itself is seen too.
     - ``make power-report`` (runs ``peak`` and ``peak_window``) on r39 and on the release layout
   * - L4
     - low
     - The memory self-test's power over its whole run includes the ring's set-up and read-out, so 1.25 times that average understates the grid's load during the test.
     - The self-test's supply run takes the span of the test itself, from the rise of ``BUSY`` to its fall (``signoff/maesteg_g130_bist.toml``), and ``make ir-em-bist`` checks drop and current density at 1.25 times that power.
     - ``make supply-run-bist`` and ``make ir-em-bist`` in the release run
   * - L5
     - low
     - The gated RTL equals release 2.0's only with ``scan_en`` low: with it high every gate is open, so a test enable tied to the wrong net is invisible to the proof. The proof also means nothing if the checker takes the gate cell as a box.
     - The proof against release 2.0's RTL (``make equiv-base``) holds ``scan_en`` at 0 and reports the macros and the monitor as its only boxes, so the gate cells are modelled. The test enables are checked by scan shift on the final netlist, which fails when a chain behind a closed gate loses its bits.
     - ``make equiv-base`` and ``make equiv`` on r42 (equivalent); on the release netlist ``make equiv`` is equivalent and ``make equiv-base`` inconclusive, because the entries' registers were renamed after r42 (open, README); ``make scan-shift`` in the release run
   * - L6
     - low
     - The trials are judged at the clock tree stage, without hold repair or routed wires, so the goal is only met once sign-off measures the final layout.
     - The release's figure is sign-off's, from the release run; the trials only rank the cuts.
     - the grade's sign-off in the release run
   * - L7
     - low
     - The plan gave "three quarters" for the clock's share (68%) and 1.7 mW for the smaller units (0.92 mW).
     - Corrected in the plan.
     - the plan's breakdown against ``build/power/7_eco/summary.txt`` of r39
   * - L8
     - low
     - Synthesis names logic cells without their unit, so the report put all logic under the layout's own cells and the estimate for operand isolation rested on the total alone.
     - The report gives each logic cell to the unit of the registers that it feeds, else to the macro inputs or the output pads.
     - ``make power-report`` on r39 and the trials

Points that the review found unclear were settled as follows. The scan stitch treats a gated tree as part of the register tree, and shift hold between gated and ungated registers is timed in shift mode on sign-off's wires like any other. The bank lead and each bank's read are reported again for the release layout. ``scan_en`` is a port of ``maesteg_core`` already, and the bench already compiles the kit's gate model for the BIST gate. The hand-off's chain record is rebuilt with the layout, and test patterns must be generated from it anew. The spare pool is a fresh one on the new base layers. ``ID`` still does not tell release 2.1 from release 2.0 (G5). The self-test's supply check uses the same bars as the peak's: 2% drop and 70% of the current density bar at 1.25 times its power.

Release 2.2 was planned from six faults found in release 2.1's records, listed first below. Its plan (:doc:`plan`, Release 2.2) was then reviewed against the specification and the limits of both grades alone, with release 2.1's clock and power reports and the draft clock tree script: what the power window covers, the gated trees and their enables, the FIFO's write clock, the hold margins, the self-test's supply check and what a hand-off needs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - ``power_mw``, the ``ir`` check and the supply checks at 1.25 times the power averaged the whole workload run, of which the traffic is less than a fifth. Release 2.1's traffic draws 69.27 mW and release 2.0's 79.53 mW, against the 41.56 and 52.80 mW given as the peak, so every drop and current density given at 1.25 times the peak was taken at a diluted power.
     - Both configurations take the power over the workload's window at their period, the goal is re-based to 71.5 mW over it, and the 115 MHz part gets its own supply check. Earlier releases' supply figures carry a note.
     - ``make supply-run``, ``supply-run-115``, ``ir-em``, ``ir-em-115`` and ``power-window`` in the release run
   * - F2
     - medium
     - The gated registers arrived 0.71 ns after the ungated ones at slow, which cost 768 hold buffers more than release 2.0. The clock tree script and the plan said that the builder balanced them.
     - The gated trees are built before the register tree, which then taps each gate early by the delay behind it, and the clock tree stage fails if the gated registers' mean is more than 0.1 ns off the register tree's.
     - the clock tree stage's check and ``make clock-trees`` in the release run
   * - F3
     - medium
     - The worst 130 MHz path, ``xing_run`` into the FIFO's ``A_MEN`` (+0.100 ns), was given up to layout variation. It carried the bank lead on the FIFO's write clock and 1.33 ns of hold delay cells on a stretch shared with a short hold path.
     - ``A_CLK`` joins the register tree, and hold repair on routed wires keeps 0.25 ns of setup slack, so its delay cells go on the short branches.
     - ``make path-classes`` (``fifo_inputs``) in the release run
   * - F4
     - low
     - The bench never queues more than three stubs in the best-two write queue of 16 entries, and a surviving mutant differs only with 14 queued.
     - The burst segment of the ``overload`` case drives the queue to 7 entries at both periods, and a proof on ``best_two`` shows that 7 is its bound. The design is unchanged.
     - ``overload`` in sign-off's bench, gatesim and mutant runs at both periods, ``make queue-bound``
   * - F5
     - low
     - The proof of the release netlist against release 2.0's RTL ended inconclusive, because the queue entries were renamed.
     - The checker gets the entries' old names, generated from the two references.
     - ``make equiv-rtl-base``, ``equiv-base`` and ``equiv-rtl-base-fails``
   * - F6
     - low
     - The power report gave 0.31 mW less than sign-off on release 2.1. A register holding an unknown level got half its clock pin power, and the memories' edge arcs dropped the activity of their read data.
     - Unknown time counts as low, and the memories are read with combinational read arcs.
     - ``make power-report`` against sign-off in the release run
   * - M1
     - high
     - The draft gives the builder the gates as plain sinks and no step compares the gated registers with the others, so release 2.1's 0.71 ns could come back unseen. The delay behind a gate ranges from 0.52 to 0.89 ns, so even matched means leave 0.37 ns of spread unless each gate is tapped at its own time.
     - The builder counts the delay behind a gate once that gate's tree stands, and taps each gate at its own time (the trials ended with the two means within 0.01 ns). The clock tree stage now fails on more than 0.1 ns between the means.
     - the clock tree stage's check; ``make clock-trees``
   * - M2
     - medium
     - Tapping the gates earlier takes about 0.7 ns from every gate enable's setup, and balancing the gated registers takes 0.6 ns from paths into them, such as the crossing path into the register file's counters (+0.163 ns in release 2.1, which would fall to about -0.43 ns on the same wires).
     - Both are timed by sign-off and repaired like any other path, and the enables are a class of their own in the path report.
     - sign-off's ``slack`` and ``make path-classes`` (``clock_gate_enables``) in the release run
   * - M3
     - medium
     - Between clocks the crossing-to-core hold uncertainty replaces the pin uncertainty at the macros, so the FIFO's write enable and write strobe from the crossing domain are repaired to 0.55 ns and not to 0.65 ns.
     - The ECO's timing at the fast corner fails when any macro input keeps less than 0.1 ns of hold on the final wires.
     - ``macro_input_hold`` in ``make eco-timing``
   * - M4
     - medium
     - Nothing checks the final hold margins, and an end whose only place for delay has less than 0.25 ns of setup slack would be left failing.
     - Sign-off times hold in every mode at both corners, so an end left failing fails the release, and the macro inputs are checked as in M3.
     - sign-off's ``slack`` in the release run; ``make eco-timing``
   * - M5
     - medium
     - The window is two fixed times from one simulation. If the bench's traffic moved by one ring frame (3.2 us), ``power_mw`` would read about 63 mW and pass wrongly.
     - ``make power-window`` holds each configuration's window to the window that the power report's peak runs find, and fails on a difference.
     - ``make power-window`` and ``power-window-fails``
   * - M6
     - medium
     - The self-test run shows the banks' port B enabled in 1.6% of cycles, so its supply check may not see the test's own accesses.
     - No fault in the check: the self-test drives the macros' BIST ports, whose clock pins and enables the memories' Liberty prices apart from the functional ports, and sign-off's self-test power includes them. The power report's port table shows the functional ports only, which is listed in the README.
     - ``make ir-em-bist`` in the release run
   * - M7
     - low
     - The bank lead of 1.3 ns was not worked out again once the FIFO's write clock left the bank branch; a slightly larger lead would lift the bank reads.
     - The lead stays. The bank reads keep about +0.2 ns, and a larger lead comes off every path into the banks and the factor tables.
     - ``make path-classes`` (``bank_read``, ``bank_inputs``) in the release run

Points that the review found unclear were settled as follows. The FIFO reads an entry only when it was written at or before edge *C*\ :sub:`m` - 2 (:doc:`interface`, stub output rule 7), so a write and a read of the same address are a cycle or more apart, 6.15 ns at slow with the write clock now later than the read clock. The memories' Liberty gives no timing between their two clocks, and gate-level simulation runs without delays, so that separation is not checked. Lock-up latches are counted apart from the registers in the clock report. Hold is repaired in the functional mode at the clock tree, global route and ECO stages and in shift and capture at the clock tree and ECO stages; the self-test mode has the functional clocks and is timed by sign-off. The pads' own supply and simultaneous switching of the stub outputs are not part of the supply check, and ``ID`` still does not tell the releases apart (G5).

The plan of release 2.3 (:doc:`plan`, Release 2.3) was reviewed against the specification and the limits of both grades alone, with the new RTL and the flow scripts at hand to test a claim. The cases were worked by reading and arithmetic: sequences of metal-only changes, each layer kind of revision bit, what routing, repair, filler and fill can do to the joins, the checks of sign-off that constant bits meet, the reads of the new address around resets and the self-test, and the grade. The last row closes G5.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - N1
     - medium
     - The trial set the Metal3 and Via2 bits in one change, against a rule of one bit a change, and read 0x2E18, the value that two later changes would also give. The stage took the layers to step, so a double step was possible.
     - The stage is given the layers that a change touches, picks the one bit by the rule and refuses two. The trial is two changes in a row, Metal3 and then Via2, each checked against the layout before it.
     - the trial's XOR of each step, its refused double step, DRC, LVS, antenna and gate-level simulation
   * - N2
     - medium
     - After a Metal2-only change (0x4604 in the new coding), a change of Metal2 and Metal3 found its lowest layer's bit set and not all its bits set, so the rule set no bit and the value repeated.
     - The rule takes the lowest touched layer whose bit is clear, and else adds the lowest clear bit. The specification gives a table of such a sequence.
     - the stage's own choice, checked in the trial; the specification's table
   * - N3
     - medium
     - ``revision_cells`` has no procedure, so sign-off holds it to toggle coverage, and its 27 named bits are tie outputs that never toggle.
     - None was needed. Sign-off's coverage counts no point in the module (its one branch is decided by the parameter, and its nets are tie outputs), and an exclusion for it failed as matching nothing. The bench's reads of 0x06 check the values.
     - sign-off's ``coverage`` under both limits (CI), with no exclusion
   * - N4
     - medium
     - Joins turned into ordinary wires after the first detailed route would meet the detailed router again in the ECO stage and the test-mode hold repair, which may reroute them; a rerouted Metal1 join could come back only on Metal2 or above.
     - The joins are drawn before routing as ordinary wires of ``dont_touch`` nets, which the routers neither guide nor route again. Special wires were tried first, and legal placement's check refused the Via1 bit's Metal2 comb over the tie pins. ``make check-revision`` holds the final DEF's joins to those drawn at placement.
     - ``make check-revision`` and ``check-revision-fails`` in runs r58 and r60
   * - N5
     - low
     - A read of 0x06 while ``rst_n`` is low is not executed and returns the data it was sent with, 0x0000 for a plain read, which the specification took as release 2.2 or earlier.
     - A value counts only from a frame that returns with ``ack`` set, and the specification says the register holds through the core, crossing and ring resets and the self-test.
     - the bench's reads of 0x06 in the configuration, self-test and reset cases
   * - N6
     - low
     - The proof against release 2.2's RTL could not leave out "the read data of 0x06", since that data reaches the pins only serially on ``ring_out``. LVS compares the layout with the database and so does not by itself tie the drawn value to the RTL.
     - The reference's 0x06 is made to read 0x4600, and every output must then be equal. The ``rtl`` and ``equiv`` checks and gate-level simulation tie the database's netlist to the RTL, and LVS ties the layout to the database.
     - ``make equiv-rtl-base`` (EQUIVALENT) and ``equiv-rtl-base-fails`` (Metal3 bit drawn 1, NOT-EQUIVALENT)
   * - N7
     - low
     - ``BASE`` as ten times the major number plus the minor number gives 30 for both release 2.10 and release 3.0.
     - ``BASE`` holds the major number in three bits and the minor in four, so release 2.3 reads 0x23 there and the register 0x4600.
     - the bench's reads of 0x06 at both periods
   * - N8
     - low
     - The plan's Metal1 bit did not put the buffer's pad between the two ties' pads, so a strap to the far tie would pass the near one.
     - The buffer's pad lies between the ties' pads for every kind of bit.
     - the trial's XOR of each step (one layer, two shapes) in runs r58 and r60
   * - G5
     - low
     - As found for release 2.0: every die reads the same ``ID``, so software cannot refuse a part whose layout was never signed off at 130 MHz.
     - Closed in release 2.3 by ``REVISION`` (:doc:`interface`, Revision). Releases before 2.3 read 0x0000 there and stay indistinguishable from each other, and the grade is still told by the marking and the test record.
     - the bench's reads of 0x06 on the RTL and both netlists at both periods

Points that the review found unclear were settled as follows. Synthesis keeps all 27 cells, the high ties included, which the synthesized netlist shows (20 ties, nine low and nine high among them). The group adds the leakage of 27 cells and a placement blockage, and release 2.2's margins of 1.44 mW on the power goal and +0.211 ns of setup at 130 MHz are checked again on the new layout. The grid's Metal5 straps lie over the memories alone, so the group keeps clear of Metal5 supply shapes by keeping clear of the memories and of the via stacks under the TopMetal1 straps. The kit's filler cells carry only the rails on Metal1. ``ID`` stays, and the grade stays with the marking and the test record.

The repair of release 2.4 (:doc:`plan`, Release 2.4) was reviewed against the specification, the plan and the changed RTL, constraints and flow scripts. The cases were worked edge by edge and swept in simulation of the RTL: reads of ``ID``, ``REVISION`` and ``TABLE_DATA`` and ``FE_MASK`` writes with ``rst_n`` pulses of 1, 2, 3 and 30 crossing edges at 5 ns steps over the whole frame at both periods, ``ring_rst_n`` alone in mid-handshake followed by frames from the fourth edge after its release, back-to-back frames, ``RING_PARITY_ERRORS`` and ``COUNTER_CLEAR`` around a pulse, the core-alone and crossing-alone resets and the self-test, test mode and scan shift, and four-state start-up. Every frame left with ``ack`` and data in agreement and good parity, and away from the edges *A* and *P* by more than 8 ns the outcome followed the specification's rule. The registers outside the handshake reset that its flops reach are those of the plan's table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - high
     - The plan rested the reset crossing on the testbench's reads with ``rst_n`` pulses, but no case drove a pulse inside a ring frame: ``RESET`` records start at slot boundaries and last four crossings or more.
     - The testbench takes a pulse in a ``READ`` record, timed from the frame's address, and ``reset_chip`` ends with a segment of such reads of ``ID`` and ``REVISION`` (:doc:`plan`, Release 2.4).
     - ``reset_chip`` at both periods, which fails on release 2.3's RTL
   * - K2
     - low
     - The flow's constraints leave the test leg of the three reset muxes untimed and the test-mode hold repair holds the trees behind them, but the new mux of the handshake reset was in neither list, so a test-only path from the chip reset into the ring domain was timed and test-mode hold buffers could land on the handshake reset's tree.
     - The mux joins both lists.
     - the layout of run r64
   * - K3
     - low
     - The integration notes and the Resets row said that a read during which ``rst_n`` is sampled low comes back without ``ack``. A pulse that ends three ring edges before the read's hand-over at *A* leaves the read to be executed with ``ack``.
     - Both say between the read's hand-over and its parity bit, as the Register ring section does.
     - the testbench's pulses start after the address, and the review's sweep

Points that the review found unclear were settled as follows. Near *A* both sides of the boundary leave a read unexecuted, so the specification gives the window in which either outcome occurs at *P* alone, as one core period, the bound on the chip reset's path into the ring domain. A write executed as the reset asserts is lost, which the Resets section allows, and a ``TABLE_DATA`` write so cut returns ``ack`` with nothing written. The four-state check keeps ``ring_in`` idle, so it never reads the response register, which now has no reset; the bench's reads cover it.
