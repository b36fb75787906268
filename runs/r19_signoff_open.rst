r19: make signoff from a clean checkout, SIGNOFF OPEN
=====================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 8a9f14e with an empty build folder, from synthesis to the filled GDS
with seal ring, then the whole sign-off run in the four modes (func, bist,
shift, capture) at the three corners, then the project's checks on the
final netlist. It took 53 minutes, 46 of them in sign-off, where DRC took
the longest (2,738 s).

Every check of the sign-off command ran. All passed except the mutant bar,
which is listed in ``signoff/pending``, so the verdict is OPEN and the
design is not signed off::

    PASS  electrical   37 of 37 items passed, 141 s
    PASS  slack        84 of 84 items passed, 152 s
    PASS  macros       19 of 19 items passed, 362 s
    PASS  routing      6 of 6 items passed, 658 s
    PASS  ir           2 of 2 items passed, 669 s
    OPEN  mutants      1 of 2 items passed, 721 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  lvs          28 of 28 items passed, 1648 s
    PASS  drc          3 of 3 items passed, 2738 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN maesteg (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The ECO buffered six read data outputs that its own extraction put over
64 / 1.12 fF, then one more that its new routes took there, and found none
after a second round. ``runs/signoff.csv`` is the record that this run
wrote.

Project checks
--------------

Four of the five passed in the run. The supply check stopped on the DEF's
definition of the one-cut TopVia2 arrays at the corners of the narrower core
ring, which leaves ROWCOL out::

    SUPPLY FAIL: via via6_7_3750_3750_1_1_1960_1960 in build/final/maesteg.def is not a generated array

The check now takes a missing ROWCOL as one row and one column (commit
610d190) and was run again on this run's results, unchanged, where it
passed. Its bad-input case still fails as it must.

==========================  ====================================================
Check                       Result on the final netlist and run r19
==========================  ====================================================
scan-shift                  pass, 10 chains of 454 and 455 flops, 4,541 flops
four-state                  pass, RTL 27 control signals, netlist 2 control pins,
                            known in 714 core cycles
bist-netlist                pass, BENCH PASS on ``build/final/maesteg.v``
ir-em (610d190)             pass, VDD 0.619% and VSS 0.431% at 1.25 times the
                            power; worst rail 42.2%, worst ring 12.2%, worst
                            TopVia2 array 10.1% of the allowed current
figures                     pass, 2.0 seeds a crossing, 10 crossings, 53.72%
==========================  ====================================================

Figures
-------

==========================  =============  =============
Figure                      r18 (b6582f4)  r19 (8a9f14e)
==========================  =============  =============
setup, worst                +0.452 ns      +0.474 ns
hold, worst                 +0.122 ns      +0.122 ns
drc markers                 0              0
read data pins over 64 fF   2              0
ir drop, worst rail         not run        0.50% (VDD)
placed cells                33,876         33,869
cell area                   563,081 um2    563,070 um2
utilization                 53.72%         53.72%
power, peak workload        37.65 mW       37.65 mW
wire length                 3.177 m        3.177 m
==========================  =============  =============

What was not run: the kit's stricter antenna deck (the sign-off antenna
check passed on the router's rules). The hand-off views, which
``make signoff`` does not build, were made afterwards from the same layout
with ``make handoff``, and their read-back checks passed (all 62 pins of
the LEF with shapes, 58 ports in each Liberty view).
