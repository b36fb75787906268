r61 to r63: the handshake assertion and the full bench list on release 2.3
=========================================================================

Two faults of the verification, not of the chip, were repaired on release
2.3. The register file's handshake assertion fired on a legal ring reset,
and the sign-off bench list left out the ``burst`` case, the only one that
fills the best-two write queue past three entries. Neither repair changes
the synthesized logic, so the layout of run r60 stands. Runs r62 and r63
are ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and then ``make
handoff`` in a fresh clone with an empty build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Outcome
   * - r61
     - 4c9c8f5
     - release 2.3's layout rebuilt to the final GDS and its ECO timing, for the equivalence with the new RTL
     - setup at slow +0.2152 ns (``u_cmp_bank4/captured[17]``), as r60
   * - r62
     - 064b05a
     - the repaired assertion, the ``ring_handshake`` case, and ``burst`` and ``ring_handshake`` added to the bench list
     - SIGNOFF FAIL under both limits on the design check alone (14 bench runs, at most 12); stopped in the power report
   * - r63
     - 5c53020
     - the two scenarios as last segments of ``overload`` and ``reset_domains``, twelve runs
     - SIGNOFF OPEN under both limits on the mutant rows alone; see below

Handshake assertion
-------------------

``ring_rst_n`` clears ``request`` in ``ring_if`` at once, through the
asynchronous assertion of the ring domain's reset. When the reset falls
between the first and the second core edge after the request rose, the
first stage of ``u_request_sync`` already holds a 1, so ``request_sync``
is high for one core cycle, the command is taken, and ``acknowledge``
rises at the next edge with ``request_sync`` already low. The assertion
``$rose(acknowledge) |-> request_sync`` then fired, although the write was
taken whole. A fall before the first core edge loses the write, which the
specification allows, and a fall after the second keeps the old assertion
true. The assertion now reads ``$rose(acknowledge) |-> $past(request_sync)
|| $past(table_wait)``, since a ``TABLE_DATA`` access ends the same way at
``table_done``. The other three handshake assertions do not assume that the
request stays up until the acknowledge.

The testbench drove ``ring_rst_n`` only half a ring cycle after a ring
edge, when a raised request had long passed the synchronizer, so an
``RRESET`` record now takes a fall time after the ring edge and the model
times the reset from it. The scenario cuts a ``PT_LIMIT`` write and then a
``TABLE_DATA`` write half a core cycle after the first core edge that
samples their request, holds the reset 80 slots with ``ring_in`` idle, reads
both values back and runs traffic whose stubs depend on them. On the RTL
before 034ec79 the simulator stops at the assertion at both periods, as
the standalone case (36,767 ns at 8.695 ns) and as the last segment of
``reset_domains`` (255,368 ns at 8.695 ns, 254,663 ns at 7.692 ns):

::

  [255368000] %Error: reg_file.sv:358: Assertion failed in maesteg_tb.dut.u_core.u_reg_file: 'assert' failed.
  %Error: rtl/reg_file.sv:358: Verilog $stop

With the repair every case passes at both periods.

Bench list
----------

Sign-off runs the bench once for each entry of ``design.json``, and the
list held twelve of the thirteen case files, without ``burst``. r62 added
``burst`` and ``ring_handshake``, and both sign-off runs and CI failed the
design check:

::

  FAIL  design       13 of 14 items passed, 1 s
          fail bench/runs: 14 runs (at most 12)

The sign-off command allows twelve runs, so the two scenarios became the
last segment, after ``rst_n``, of ``overload`` and of ``reset_domains``,
each drawing from its own generator with its old seed. The burst segment
fills the queue to 7 entries at both periods in the model and in the RTL
simulation, against at most 3 in every other segment. Apart from the design
check, r62's sign-off checks matched r63's (mutants 23 of 30 under both
limits, gate-level simulation 28 of 28 runs).

Layout and equivalence
----------------------

Synthesis of 034ec79's RTL gave release 2.3's netlist byte for byte. r61
rebuilt the layout from 4c9c8f5, whose flow inputs are e675510's, and its
ECO timing gave r60's +0.215 ns at slow. On r61's ECO-stage netlist the
equivalence checker proved 034ec79's RTL equal (``make equiv
EQUIV_STAGE=7_eco``, 4.8 s, 12 boxes compared at their pins, the fill and
tap cells dropped), and sign-off's ``equiv`` and ``rtl`` checks pass under
both limits in r63. The final DEF and netlist of r62 and r63 are byte for
byte r61's, and their GDS differs from r61's only in the library and cell
dates.

Sign-off, run r63
-----------------

Both verdicts are SIGNOFF OPEN with the mutant rows alone, 28 checks passed
in each and lock, frozen, rebuilt, levels and record not applicable.
``runs/signoff.csv`` as written by r63 is byte for byte r60's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r60 (e675510)
     - r63 (5c53020)
   * - bench runs on the RTL, each limit
     - 12
     - 12, with the burst and handshake segments
   * - gate-level runs, each limit (two netlists)
     - 24
     - 24
   * - RTL coverage, lines and branches
     - 99.281%, 98.724%
     - 99.281%, 98.724%
   * - mutants caught, both limits (26 needed)
     - 22 of 30, 20 of 20
     - 23 of 30, 20 of 20
   * - setup at slow, 130 MHz and 115 MHz limits
     - +0.217, +1.190 ns
     - +0.217, +1.190 ns
   * - hold, every mode, fast
     - +0.085 ns
     - +0.085 ns
   * - power at 130 MHz over the traffic window
     - 69.59 mW
     - 69.59 mW

The draw is r60's. The self-test's clock gate held open out of reset, a
survivor of r60, was proved equivalent in r62 and r63 under both limits and
replaced by a stuck bit of a seed queue entry, which ``overload`` catches.
The other seven survivors are r60's, as listed in ``signoff/pending``.

Own checks of r63: the scan shift through the ten chains (4,547 flops),
four-state, the memory self-test on the final netlist at 130 MHz, drop and
current density at 1.25 times the 130 MHz traffic (0.714% drop, Metal1 rail
at 42.4% of the bar), the 115 MHz traffic (0.632%, 37.4%) and the
self-test (0.566%), the figures, the spare cells (farthest functional cell
570.1 um), ``make check-revision`` and its bad input, the strict antenna
deck (31 rules, 0 markers), the timing correlation (largest difference
2.0 ps), the power windows and the power report (peak 69.579 mW, peak at
115 MHz 61.496 mW) passed, and the bad inputs of the revision check, the
power windows and the power report were rejected.
``make signoff`` exited 0 after 3,875 s and ``make handoff`` exited 0 after
it. CI's command passed at 5c53020 from a clean clone in 479 s, and failed
at 064b05a on the design check above.

Not run: ``signoff run --release``, which needs an empty pending list, and
``make mutant-proofs``, whose two proofs ended undecided after 600 s at
release 2.3 and whose inputs are unchanged. The revision trial of r60 was
not repeated, since its base layout is the same.

The mutant rows of ``signoff/pending`` as first written with r63's figures
(commit b9619cc) said that the mutants ran on "the fourteen cases of the bench
list". Fourteen was the list of r62, which the design check refused. r63's
mutant runs took the twelve cases of the bench list at 5c53020, with the burst
and ring handshake scenarios as the last segments of ``overload`` and
``reset_domains``, and the rows now say so. No run was made for the
correction.
