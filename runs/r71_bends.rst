r71: bends over the whole range in the bench
============================================

A fault in the candidate lane's multiplier passed every case of the bench
at both periods. It feeds partial product 7 into the first compressor of
bits 6 to 8 in place of partial product 6:

::

  rtl/cand_lane.sv:179
    {layer1[5], layer1[4]} = compress(partial[6], partial[7], partial[8]);   design
    {layer1[5], layer1[4]} = compress(partial[7], partial[7], partial[8]);   fault

Every case paired seeds with top clusters a few half-strips away, so no
candidate had a bend magnitude of 64 or more, and the partial products of
bits 6 to 8 were always 0 where a stub came out. The fault changes the
product only when bit 6 or bit 7 of the magnitude is set.

``edges`` now ends with a segment of its own after ``rst_n``
(f7af178, ``tests/cases/README.rst``, Cases). It gives 68 candidates, one
in every fourth crossing, with bends from -508 to 256 half-strips, the
whole range that the window and offset fields allow, and ``PT_LIMIT`` at
0xFFFF. For each bit *j* of the magnitude from 0 to 8 it takes the
magnitudes *u* x 2\ :sup:`j` (*u* = 1 to 4, up to 508) and four random
ones with the factor 2\ :sup:`14-j` - 1, so that a partial product from bit
*j* up that is lost or added moves the bend code or fails the pT test. Row
B's offset at 127 and a window moved to start 127 half-strips past the
seed give the bends below -126, and row A's offset at -128 those above
128. A candidate's magnitude never reaches 512, so the partial product of
bit 9 cannot show at the pins.

Probe of the lane's compressors
-------------------------------

The fault and 41 more of its kind were run by hand on the simulator,
outside ``make``: each moves one operand of one ``compress`` call of
``rtl/cand_lane.sv`` (lines 177 to 189) to the next lower or higher index
of its array, and each was built with the RTL and run on the twelve cases
of 61b7963 and on the new ``edges`` at 115 MHz.

.. list-table::
   :header-rows: 1

   * - Faults
     - Cases of 61b7963
     - ``edges`` of f7af178
   * - the fault above, at 115 MHz and 130 MHz
     - pass
     - fail at both periods: 18 stubs wrong, and ``STUBS_WRITTEN`` and ``STUBS_SENT`` read 63 instead of 68
   * - 42 one-index moves of a compressor operand
     - 10 pass every case (lines 179, 182 and 187)
     - all 42 fail, with 5 to 119 stubs wrong

The unchanged RTL passes all twelve cases at both periods.

Sign-off, run r71
-----------------

r71 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and then ``make
handoff`` from a clean checkout of f7af178. The RTL, constraints and flow
are r70's, and every figure of r71 equals r70's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r70 (20ec6db)
     - r71 (f7af178)
   * - verdicts, checks passed in each
     - OPEN (mutants), 28
     - OPEN (mutants), 28
   * - gate-level runs, each limit (two netlists)
     - 24
     - 24, with the longer ``edges``
   * - RTL coverage, lines and branches
     - 99.287%, 98.734%
     - 99.287%, 98.734%
   * - mutants caught, both limits (26 needed)
     - 23 of 30, 20 of 20
     - 23 of 30, 20 of 20
   * - setup at slow, 130 MHz and 115 MHz limits
     - +0.259, +0.920 ns
     - +0.259, +0.920 ns
   * - hold, every mode, fast
     - +0.098 ns
     - +0.098 ns
   * - power at 130 MHz and 115 MHz over the traffic window
     - 70.22, 62.06 mW
     - 70.22, 62.06 mW
   * - placed cells, cell area
     - 32,739, 577,511 um2
     - 32,739, 577,511 um2

The fault is not one of sign-off's 30 mutants, whose survivors are
release 2.3's seven, as listed in ``signoff/pending``. Own checks of r71
gave r70's figures: the scan shift through the ten chains (4,550 flops),
four-state, the memory self-test on the final netlist, drop at 1.25 times
the power (0.792%, 0.700% and 0.715%), the figures, the spare cells
(568.7 um), ``make check-revision`` and its bad input, the strict antenna
deck (0 markers), the timing correlation (3.4 ps), the power windows and
the power report passed, and the bad inputs were rejected. ``make
signoff`` exited 0 after 4,517 s and ``make handoff`` exited 0 after 85 s.
``runs/signoff.csv`` is unchanged, and ``doc/supply.rst`` and the drop maps
were written again byte for byte.

Not run: ``signoff run --release``, which needs an empty pending list, and
``make mutant-proofs``, whose inputs are unchanged. The probe's 42 faults
are not kept as a make target.
