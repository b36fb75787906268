r23: make signoff with the ECO on sign-off's extraction
=======================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 86e65a2 with an empty build folder, the first run with the changes
that settle the findings on r19: the ECO times on sign-off's extraction and
Liberty, ``scan_en`` is a tester input in the capture mode, the power comes
from the fast corner, and the project's checks are planted faults of the
sign-off run. It took 57 minutes, 43 of them in sign-off's DRC. The bench
was that of r19.

Verdict SIGNOFF OPEN, 29 checks passing, the mutant bar open as before::

    PASS  slack        84 of 84 items passed, 156 s
    PASS  electrical   37 of 37 items passed, 153 s
    PASS  ir           2 of 2 items passed, 642 s
    OPEN  mutants      1 of 2 items passed, 700 s
    PASS  lvs          28 of 28 items passed, 1430 s
    PASS  drc          3 of 3 items passed, 2565 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 87 s
    SIGNOFF OPEN maesteg (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record

The five planted faults failed their checks, each with its failure line
(``FAIL  FIFO unrotated``, ``FIGURES FAIL``, ``SCAN SHIFT FAIL``,
``BIST FAIL``, ``SUPPLY FAIL``), and each check passed on the clean copy.
The ECO's worst paths lay within 0.8 ps of sign-off's in every mode and
corner.

Hold fell from +0.122 ns (r19) to +0.070 ns, at ``A_DIN[2]`` of bank 5 at
the fast corner. The ECO had found bank 5's four clock pins at 0.46 ns of
slew against their 0.38 ns limit after its repairs, on estimated wires, and
had put a buffer in front of ``A_CLK``. That clocked port A of the bank
0.45 ns later (bank tree 1.61 to 2.18 ns at slow, against 1.61 to 1.73 in
r19), which is taken from the hold of the writes into it. A clock pin is
the tree's to drive: the ECO now holds the 830 cells that drive clock nets
in place, so its legalization cannot move them, and reports a macro clock
pin over its limit instead of buffering it. On the same routed database
(6_final of this run) the ECO then left no clock pin over its limit in
sign-off's electrical check, and sign-off's slack gave setup +0.472 ns and
hold +0.122 ns (commit af8052f).

=========================  ===========  ===========  ===========
Figure                     r19          r23          r24
=========================  ===========  ===========  ===========
setup, worst               +0.474 ns    +0.462 ns    +0.472 ns
hold, worst                +0.122 ns    +0.070 ns    +0.122 ns
bank tree at slow (ns)     1.60-1.73    1.61-2.18    1.60-1.74
timed endpoints            52,623       57,165       57,165
power at the peak          37.65 mW     46.34 mW     46.74 mW
                           (typical)    (fast)       (fast)
=========================  ===========  ===========  ===========

r24 is the run with the clock-cell fix, from a clean checkout.
