r64 to r69: release 2.4, the ring handshake under a chip reset
===============================================================

Release 2.3 answered a ring read with ``ack`` and 0x0000 when a short
``rst_n`` pulse fell inside the read. The chip reset cleared the register
file's ``acknowledge`` and ``response_data`` at once, in the middle of the
four-phase handshake, while ``ring_if`` kept its ``request``, ``read_data``
and ``read_done`` on the ring reset alone and learned of the chip reset only
through ``chip_ready``, a two-flop copy on the ring clock. An acknowledge
that had reached the ring's synchronizer before the reset completed the read
on the ring side with the cleared response, ``read_done`` stayed set until
the next frame's address, and the frame left at its parity bit as
0xFA000000 for ``ID``. A pulse shorter than a ring cycle could also be
missed by ``chip_ready`` altogether, and a command still held by the ring
when such a pulse ended was taken by the core a second time.

Repair (2e17fd1, d365fc0 for the wording of the rule): the request, the
acknowledge synchronizer and the read's done flag are reset by
``link_reset_n``, the AND of the muxed chip and ring resets, asserted at
once and released through a two-flop reset synchronizer on the ring clock,
with a test-mode bypass. A third flop on it tells the ring side that the
link is up. The frame's outcome is taken from two flops on the ring reset
alone, which sample the done flag and the link state at the parity bit's
edge, so the reset's asynchronous assertion never reaches the shift
register or ``RING_PARITY_ERRORS`` directly (``doc/plan.rst``, Release
2.4). ``response_data`` has no reset any more. The new all-layer layout
steps ``BASE`` to 0x24, so ``REVISION`` reads 0x4800 (4fa2326).

Test
----

``reset_chip`` ends with 32 reads of ``ID`` and ``REVISION``, each with an
``rst_n`` pulse of 1, 2, 3, 5, 8, 13, 21 or 30 crossing edges whose first
low sample comes 0 to 3 ring cycles after the frame's last address bit, at
every quarter of the ring cycle (bf5a408). Each echo must carry ``ack`` and
the register's value, or no ``ack`` and the data it was sent with. On the
RTL before the repair (4fa2326, the same chip with release 2.4's ``BASE``)
the case fails at both periods, 13 reads at 8.695 ns and 11 at 7.692 ns,
each echoed with ``ack`` and 0x0000:

::

  104336.000 ns: ring read of 0x06 (record 703) with rst_n low at crossing edges 3827 to 3827:
    sent 800c72ef, expected start 1, hop f, good parity, ack 1 with data 4800 or ack 0 with data 3977, seen fa0c0000
  102236.000 ns: ring read of 0x06 (record 733) with rst_n low at crossing edges 4235 to 4235:
    sent 800c72ef, expected start 1, hop f, good parity, ack 1 with data 4800 or ack 0 with data 3977, seen fa0c0000
  BENCH FAIL

With the repair every case passes at both periods, and all 32 reads come
back without ``ack`` and with their own data, as the specification's rule
gives for pulses between the address and the parity bit.

Layout runs
-----------

Every run is at eight threads, release 2.3's flow with the changes named.
The figures are the ECO's own timing on sign-off's extraction at 130 MHz,
and sign-off's where a partial run was made.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Change
     - Setup at slow
     - Hold at fast
   * - r64
     - ff26370
     - the repaired RTL through release 2.3's flow
     - -0.164 ns
     - not timed
   * - r65
     - e64c8b2
     - a setup round on the routed database after the ECO
     - +0.123 ns (sign-off +0.125)
     - +0.075 ns
   * - r66
     - b1cc903
     - the handshake reset mux in the flow's two reset mux lists
     - +0.097 ns
     - +0.098 ns
   * - r67
     - r66 with the round aimed at +0.2 ns
     - every cell locked through the repair
     - +0.106 ns
     - not timed
   * - r68
     - 20a8d88
     - cells locked only around the legalization
     - +0.256 ns (sign-off +0.259)
     - +0.098 ns
   * - r69
     - 20a8d88
     - ``make signoff`` and ``make handoff`` from a clean checkout
     - +0.259 ns
     - +0.098 ns
   * - r70
     - 20ec6db
     - the same, with the bench's new tests
     - +0.259 ns
     - +0.098 ns

r64 ended the ECO at -0.164 ns (TNS -0.368 ns) on the slot counter's path
into the scrubber's address, ``slot[1]`` to ``u_top_writer/empty_addr[2]``.
It crossed two hold delay cells from the clock tree stage, 1.65 ns at slow,
which the path shares with a crossing-to-core hold path into the seed
queue. On the final trees that hold path kept 0.44 ns of slack at fast
against a margin of 0.03 ns. A BIST data tree of bank 5, rebuilt by the
ECO's last routes, missed by 0.031 ns. Release 2.3's layout had +0.67 ns on
the first path, so both come from the new placement, not from the repair.

::

  hold22281/X (sg13g2_dlygate4sd2_1)    0.609    4.656
  hold19205/X (sg13g2_dlygate4sd3_1)    1.045    5.701
  ...
  u_core/u_datapath/u_top_writer/empty_addr[2]$_DFFE_PN0P_/D             9.618   data arrival time
                                       -0.164   slack (VIOLATED)

The ECO repairs before its last routes, so a new stage, ``eco_setup.tcl``,
times the routed database on sign-off's wires, steps delay cells on short
paths down while every hold path through them keeps the margin, runs the
setup repair and routes the touched nets again. In r65 it shortened one
delay cell to a buffer and resized one buffer of the BIST tree.

The review of the repair found that the new reset mux was missing from the
flow's constraints, which leave the test leg of every reset mux untimed, and
from the test-mode hold repair's list of held reset trees (K2 in
``doc/design_review.rst``). With it in both (r66) the placement changed, and
the ECO ended at +0.097 ns on bank 0's read into crossbar ``capture[11]``,
whose last inverter drives 76 fF at 0.48 ns of slew. That meets the limit
but not the plan's 130 MHz target of +0.199 ns, which releases 2.2 and 2.3
kept. The round now repairs every path under ``eco_setup_margin`` (0.2 ns).
In r67 the repair changed nothing, because it cannot resize a locked cell.
With the cells locked only around the legalization (r68) it resized the
inverter and the functional mode ended at +0.256 ns. The ECO-stage DEF of r69 and r70 is
r68's byte for byte.

Sign-off, runs r69 and r70
--------------------------

r69 signed off the layout with the bench of bf5a408. Both verdicts were
SIGNOFF OPEN with the mutant rows alone, but at 21 of 30: the new RTL
brought two mutants into the draw that the bench did not catch.

::

  survivor 27 (all): rtl/reset_sync.sv:10: u_core.u_clock_reset.u_link_reset_sync.stage1 is never reset
  survivor 29 (all): rtl/clock_mux.sv:8: ... stuck at 0 at pin A1 of u_core.u_clock_reset.u_ring_mux.u_cell

The first brings the ring side out of reset one ring edge early. The
either-outcome rule of the pulsed reads could not see that, so the model
now gives the specification's outcome wherever it is decided, and twelve
reads put the hand-over exactly at the third rising ring edge after
``rst_n`` is sampled high again (no ``ack``) and at the fourth (``ack`` and
the value). The second stops the ring domain in test mode, which no case
clocked, so ``config`` now shifts two frames through the ring on
``clk_core`` in its test-mode stretch (ad5a965). Each mutant, applied by
hand, fails those reads or frames at both periods. r70 repeated r69 from a
clean checkout of 20ec6db with the new bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - r63 (5c53020, release 2.3)
     - r70 (20ec6db, release 2.4)
   * - verdicts, checks passed in each
     - OPEN (mutants), 28
     - OPEN (mutants), 28
   * - gate-level runs, each limit (two netlists)
     - 24
     - 24
   * - RTL coverage, lines and branches
     - 99.281%, 98.724%
     - 99.287%, 98.734%
   * - mutants caught, both limits (26 needed)
     - 23 of 30, 20 of 20
     - 23 of 30, 20 of 20 (r69: 21 of 30)
   * - setup at slow, 130 MHz and 115 MHz limits
     - +0.217, +1.190 ns
     - +0.259, +0.920 ns
   * - hold, every mode, fast
     - +0.085 ns
     - +0.098 ns
   * - power at 130 MHz and 115 MHz over the traffic window
     - 69.59, 61.50 mW
     - 70.22, 62.06 mW
   * - placed cells, cell area
     - 32,515, 570,828 um2
     - 32,739, 577,511 um2

The seven survivors of r70 are release 2.3's, as listed in
``signoff/pending``. Under the 115 MHz limits the worst setup path is a
scan lock-up latch into the scan input of ``u_cmp_bank6/captured[4]``, a
half-cycle path in the functional mode.

Own checks of r70: the scan shift through the ten chains (4,550 flops),
four-state, the memory self-test on the final netlist at 130 MHz, drop and
current density at 1.25 times the 130 MHz traffic (0.792% drop, Metal1 rail
at 42.2% of the bar), the 115 MHz traffic (0.700%, 37.4%) and the
self-test (0.715%, 42.2%), the figures, the spare cells (farthest
functional cell 568.7 um), ``make check-revision`` and its bad input, the
strict antenna deck (31 rules, 0 markers), the timing correlation (largest
difference 3.4 ps), the power windows and the power report passed, and the
bad inputs were rejected. ``make signoff`` exited 0 after 4,349 s and
``make handoff`` exited 0 after it, in r69 after 3,975 s. ``runs/signoff.csv``
is r70's.

Not run: ``signoff run --release``, which needs an empty pending list;
``make mutant-proofs``, whose inputs are those of release 2.3; and the
revision trial and the proof against release 2.2's RTL, which belong to
release 2.3 and run at 5c53020. The reset crossing of the handshake reset
is not judged by sign-off, and simulation has no metastable sample, so its
safety rests on the structure of ``ring_if`` given in the plan.
