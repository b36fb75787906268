r22: mutants, third attempt: proofs at the pins from reset
==========================================================

The third attempt asked whether any input sequence at all can make one of
the six survivors of r21 visible, by proving each mutated copy of the RTL
equal to the frozen RTL at the chip's pins. A proof still counts against
the bar, but a failed proof would have given the stimulus that the bench
lacks.

The team's equivalence checker ran first, on mutant 2, as
``make mutant-eqcheck``. It has no setting for the relation between the
clocks (one rise of ``clk_xing`` with every third rise of ``clk_core``) and
compared the registers of the two clocks as unrelated. It ended
inconclusive after 242 s (exit 2), with no relation between the registers
found, also with its proposed setting for registers that the reset leaves
unset.

``make mutant-proofs`` (``mk/mutants.mk``, ``scripts/mutant_proof.py``)
then builds a miter of the frozen and the patched RTL in Yosys
(``tests/mutants/NN.patch``), cuts the SRAM macros with their outputs
shared between the copies and every input pin compared at every step,
turns the clocks into logic with one step a half core period, and proves
in ABC: a bounded search for a difference, then induction with signal
correspondence (``&scorr``) and PDR on what is left. Two harnesses set the
start. The reset harness (``harness_reset.v``) holds ``rst_n`` low until
the first crossing edge and compares the pins from there; the free harness
(``harness_free.v``) starts both copies in any common state, with the first
crossing phase open, and compares from the first step, which covers every
reset sequence. Registers of the same name start equal in both copies, and
``ring_clk`` may move at any step. ``scan_en`` and ``test_mode`` are held
low.

==========  ===================================================================
Mutant      Result (``make -k -j3 mutant-proofs MUTANT_TIMEOUT=120``)
==========  ===================================================================
2           proved equal, free harness: ``&scorr -F 3`` reduced the miter to
            a constant 0 (178 s)
7           undecided: no difference within 21 steps, 15,430 registers left
            after induction, PDR stopped at 120 s (344 s)
9           undecided: no difference within 21 steps, 15,424 registers left,
            PDR stopped at 120 s (342 s)
24          undecided: no difference within 22 steps, induction stopped at
            120 s (370 s)
29          undecided: no difference within 20 steps, 15,420 registers left,
            PDR stopped at 120 s; with 300 s, the same (572 s)
32          undecided: no difference within 21 steps, 15,416 registers left,
            PDR stopped at 120 s; with 300 s, the same (558 s)
27 (bad)    different at step 9, with the inputs of each step printed (47 s)
==========  ===================================================================

Mutant 27 holds the crossing clock mux's input at 1, which the bench
catches; ``make mutant-proofs-fails`` passes only when it is found
different. ``make mutant-proofs`` fails, because five of the six stay
undecided, and it is run neither in CI nor by ``make signoff``.

Induction left nearly every register unmatched on the five, because what
they need are properties of one copy rather than equalities between the
copies: the core phase against the crossing phase (7, 9), a close bit that
is never set without its active bit through the search pipeline (32), the
BIST engine outside its march (29) and a table output that no one reads
after a write (24). Such properties for 32 (``checks_close.v``) and for 7
and 9 were written; the ones for 32 found no failure within 21 steps but
were not proved, and the ones for 7 and 9 failed at the first step out of
chip reset, where the miter's core phase took every value from 0 to 5. The
cause was not found in the time given, and it may be the model of the
reset release that Yosys builds from the clocked RTL rather than the RTL
itself. None of these properties was used as an assumption.

Not one of the 20 to 23 steps searched on each mutant showed a difference
at the pins, which agrees with the reading of the RTL in r21, but for five
of the six it is not a proof.
