r32 to r34: release 1.2, the front-end port mask as a metal-only ECO
=====================================================================

Release 1.2 adds ``FE_MASK`` (``doc/interface.rst``, Port mask) in the metal
and via layers of release 1.1, from its spare cells (``doc/plan.rst``,
Release 1.2). Each run is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
and then ``make handoff`` in a fresh clone with an empty build folder:
release 1.1 rebuilt from synthesis to its filled GDS, the ECO stage on its
routed database, the ECO's GDS with release 1.1's Activ and GatPoly fill,
the ECO's timing of every mode at slow and fast, the supply run and the
whole sign-off run of ``signoff/maesteg_eco.toml``, the strict antenna deck,
every own check on release 1.2's views, the supply maps and the timing
comparison.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Outcome
   * - r32
     - 718e793
     - stopped after the whole run's electrical check failed (capture mode fanout)
   * - r33
     - ccdf039
     - SIGNOFF OPEN (mutants); ``make signoff`` failed at its last step, the supply maps; ``make handoff`` passed
   * - r34
     - 50c53d6
     - the release run; see Release run below

Trials before r32
-----------------

The ECO stage was first run in the working build on release 1.1 as rebuilt
there, whose final DEF and netlist then went into ``eco/base.sha256``. The
equivalence checker proved the first netlist equal to the patched RTL in
17 s. Its timing at the fast corner showed four mask paths missing hold::

    rowa0 parity_error hold -0.014 from spare_c06_sdfrbpq_1_0/Q
    rowa1 word_valid   hold -0.050 from spare_c06_sdfrbpq_1_1/Q
    rowa1 parity_error hold -0.075 from spare_c06_sdfrbpq_1_1/Q
    rowb1 word_valid   hold -0.040 from spare_c22_sdfrbpq_1_0/Q

A core register into the crossing domain must arrive 0.55 ns after the
capture clock (the 0.5 ns alignment and 0.05 ns of uncertainty), and the
short mask wires gave less. A ``sg13g2_dlygate4sd3_1`` of the pool on each
port's mask took the worst of the twelve paths to +0.190 ns. The same trial
read a fanout of 10 against 8 on the reset net that two mask registers had
joined, and the stage now takes a reset net with room. The review of the
change (``doc/design_review.rst``, M1 to M5) then stitched the mask
registers into the chains, had the reset found by function, and widened
``eco/base.sha256`` to the cell layouts and the streaming tool.

r32: the scan enable's fanout
-----------------------------

Every check of the sign-off command up to then passed but one::

    FAIL  electrical   34 of 37 items passed, 227 s
            fail fanout/capture/slow_1p08V_125C: 2 pins over; worst rebuffer10174/Y 10 (at most 8), rebuffer3703/X 10 (at most 8)

Each cluster's mask registers had taken the scan enable net of the register
that they precede in the chain. The functional modes hold ``scan_en`` by case
analysis and did not see it, but the capture mode times the enable's tree,
and two of its nets went from 8 to 10 loads. ``scripts/eco_nets.py`` now
finds the enable's nets by function, and each mask register takes the
nearest with room (commit ccdf039). The run was stopped there.

r33
---

The whole sign-off run passed every check but the mutant bar, which is the
listed row of release 1.1, on the same six survivors::

    PASS  frozen       11 of 11 items passed, 309 s
    PASS  electrical   37 of 37 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  slack        84 of 84 items passed, 228 s
    PASS  rtl          7 of 7 items passed, 989 s
    OPEN  mutants      1 of 2 items passed, 918 s
    PASS  lvs          28 of 28 items passed, 1801 s
    PASS  drc          3 of 3 items passed, 3716 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 204 s
    SIGNOFF OPEN maesteg-eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

Every own check passed, and then the supply maps failed::

    SUPPLY MAPS FAIL: signoff/maesteg_eco.toml gives VDD no feed points

The ``[power]`` table now stands in ``signoff/maesteg_common.toml``, and
``scripts/supply_maps.py`` read only the file that it was given. It now
follows the configuration's includes, and so does the bad-input case that
drops a feed point (commit 50c53d6); on r33's build ``make supply-maps`` then
passed and ``make supply-maps-fails`` still rejected the missing point.
``make handoff`` passed on r33.

Release run
-----------

Run r34 from a clean checkout of commit 50c53d6 built release 1.1 and the
ECO byte for byte as r33 (final DEF and netlist of both layouts equal) and
recorded the same figures. ``make signoff`` took 115 minutes, 76 of them in
sign-off's DRC (a local CI run shared the cores for 14 of them), and ``make
handoff`` 2::

    PASS  frozen       11 of 11 items passed, 316 s
    PASS  slack        84 of 84 items passed
    OPEN  mutants      1 of 2 items passed, 1060 s
    PASS  rtl          7 of 7 items passed, 1145 s
    PASS  lvs          28 of 28 items passed, 2179 s
    PASS  drc          3 of 3 items passed, 4579 s
    PASS  faults       7 of 7 items passed, 245 s
    SIGNOFF OPEN maesteg-eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

The own checks on release 1.2's views::

    ANTENNA PASS: no marker
    SCAN SHIFT PASS: 10 chains, 4547 flops, 128 bits through each
    netlist: FOUR STATE PASS: 2 control signals known in 714 core cycles from crossing edge 2
    bist-netlist: BENCH PASS on build/eco/final/maesteg.v
    SUPPLY PASS: drop and current density of VDD, VSS within limits at 1.25 times the peak power
    FIGURES PASS: 4 figures within their targets
    SPARE CELLS PASS: 624 cells in 24 clusters, farthest functional cell 569.7 um from a cluster
    base-layers rejected the moved cell, as it must
    EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
    equivalence check rejected the ECO with two port masks swapped (exit 2), as it must
    BASE LAYERS SAME
    METAL LAYERS DIFFER: Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
    the base record check rejected a changed hash, as it must
    largest difference 0.0007 ns

``make handoff`` read every view back, the scan order among them::

    SCAN ORDER PASS: 10 chains, 4547 flops, as the chain record gives them; wrote build/handoff/scan_order.txt

The release commit adds to 50c53d6 only the records of these runs and the
documents. ``runs/signoff.csv`` gains the rows of ``maesteg-eco`` from r34,
equal to r33's.

The change
----------

The stage used 40 spare cells of clusters c06, c10, c13, c21, c22 and c23,
listed in ``build/eco/final/used_spares.txt``, rerouted the nets whose pins
changed and left every cell as it was::

    spare cells used: 40
    nets rerouted: 103
    cells unchanged: 164813
    scan: spare_c10_sdfrbpq_1_0, spare_c10_sdfrbpq_1_1 between u_core/u_reg_file/fe_parity_ports[5] and u_core/u_reg_file/fe_parity_ports[4]
    scan: spare_c06_sdfrbpq_1_0, spare_c06_sdfrbpq_1_1 between u_core/u_datapath/u_search_issue/ring_wdata[13] and u_core/u_datapath/u_search_issue/ring_wdata[4]
    scan: spare_c23_sdfrbpq_1_0 between u_core/u_reg_file/counter[107] and u_core/u_reg_file/counter[106]
    scan: spare_c22_sdfrbpq_1_0 between u_core/u_datapath/u_seed_queue/staged_slot[8] and u_core/u_datapath/u_seed_queue/staged_slot[1]

Sign-off's ``frozen`` check counts 107 nets rerouted, since it also counts
nets whose wires the router moved aside. Its figures are 0 cells added,
removed, resized and moved. The router found 0 violations and
``check_antennas`` 0, and the strict antenna deck 0 markers on the release
GDS.

The proofs of the change, each run in r33 and r34:

- The equivalence checker on the ECO's netlist against release 1.2's RTL
  (``make eco-equiv``): ``EQUIVALENT (exit 0)``; on the netlist with the
  ``rowa0`` and ``rowa1`` masks swapped (``make eco-equiv-fails``): no proof
  (exit 2), counted as a failure. Sign-off's ``equiv`` and ``rtl`` passed.
- The base layers (``make base-layers``, release 1.2's GDS against release
  1.1's of the same run)::

      BASE LAYERS SAME
      METAL LAYERS DIFFER: Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
      OTHER LAYERS SAME

  Metal1's drawn shapes gained 35 pieces that lie inside existing ones, so
  its area compares the same. TopVia1 to TopMetal2 are unchanged.
- The spare cells with the used ones left out (``make check-spares``)::

      SPARE CELLS PASS: 624 cells in 24 clusters, farthest functional cell 569.7 um from a cluster

- The base record: ``BASE RECORD PASS: 10 entries as in eco/base.sha256``
  before the ECO of each run, so each rebuilt release 1.1 database, and the
  ECO's DEF after it, were byte-equal to the working build's.

The testbench of release 1.2 has twelve runs, the ``mask`` case among
them, written from the specification by someone other than the RTL's author.
Every run passes on the RTL, on the synthesized netlist and on the final
netlist (sign-off's ``gatesim``, 24 of 24). Coverage is 99.28% of lines and
98.73% of branches. The mutant bar stays at 24 of 30 with release 1.1's six
survivors, and no mutant of the draw fell on the port mask's logic. Fifteen
mutants of that logic made by hand in scratch copies of the RTL (the mask
dropped or inverted at a receiver, the register without its reset or with
another reset value, the decode at 0x04, on any write or without the write
strobe, a data bit inverted, read-back bits stuck or dropped, two ports' mask
wires swapped, the mask cleared by the core reset, the crossing reset or
BIST) were each caught by the ``mask`` case; they are not kept as a make
target.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r30 (1.1)
     - r33 (1.2)
   * - setup slack, slow
     - +1.004 ns
     - +0.928 ns
   * - hold slack, fast
     - +0.123 ns
     - +0.123 ns
   * - placed cells
     - 33,837, of which 624 spare
     - 33,837, of which 584 spare
   * - power, fast corner (clock network)
     - 47.90 mW (11.00 mW)
     - 47.92 mW (11.01 mW)
   * - drop at the peak, VDD and VSS
     - 0.41%, 0.35%
     - 0.41%, 0.35%
   * - worst segment at 1.25 times the peak, share of 70% of the LEF limit
     - 29.6% (Metal1 rail)
     - 29.6% (Metal1 rail)
   * - register tree at slow: pins, insertion, skew
     - 3,778, 2.933 ns, 0.159 ns
     - 3,778, 2.935 ns, 0.159 ns
   * - scan
     - 10 chains, 4,541 flops, 23 lock-up latches
     - 10 chains, 4,547 flops (chains 5, 6, 7 at 456, 455, 457), 23 lock-up latches

The worst setup path is now the read-back of ``FE_MASK`` bit 0, a ring
command through the read select and ``spare_c10_a21o_1_0`` into
``response_data[0]``, bounded by one core period (+0.928 ns). The read-back
gate of bits 0 and 1 sits with their registers in cluster c10, 490 um from
the register file's response registers. The FIFO's read into ``stub_tx``
keeps release 1.1's +1.00 ns. Power rose by 0.02 mW, the toggling of the new
wires and the stitched flops' clock pins, which were clocked in 1.1 already.
The ECO's timing agreed with sign-off's within 0.7 ps in every mode and
corner.

Not run
-------

``make mutant-proofs`` and ``signoff run --release``, as for 1.1. The strict
antenna deck ran on the release GDS only.
