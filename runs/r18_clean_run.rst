r18: first run of make signoff from a clean checkout
====================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit b6582f4, with an empty build folder: synthesis, the flow to the
filled GDS with seal ring, the whole sign-off run in every mode and corner,
then the project's checks on the final netlist. It took 48 minutes, of
which sign-off's DRC took 41, alongside its other checks.

The pad ring of r17's fixes held. DRC passed for the first time: no Pad.dR
marker with the openings 25.2 um from the seal ring, and no density window
under its minimum with Metal1 and Metal2 filled between the pad cells. LVS
passed its 28 items.

Two checks failed::

    error drop/VDD: power.sources: ['TopMetal2', 669.5, 2366.25] lies on no wire of VDD
    error drop/VSS: power.sources: ['TopMetal2', 2357.0, 1390.65] lies on no wire of VSS
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core/u_bank4/u_macro/B_DOUT[28]
      66.97 fF (at most 64), u_core/u_bank4/u_macro/A_DOUT[17] 65.36 fF (at most 64)

The feed points of ``[power]`` are typed into the configuration from
``flow/power_sources.tcl``, and they still stood on the old pad links. They
now come from this run's layout. Without the drop analysis, the project's
supply check failed too.

The two read data outputs had their loads within 100 um at placement, so
they got no buffer there, and the ECO's extraction read them under 64 fF.
Sign-off reads the slow corner's wires at 1.12 times the nominal
capacitance. The ECO now holds each macro output to 64 / 1.12 fF on its own
extraction, buffers those over it on a free site in front of the pin, and
checks again after its routing. A lower placement reach (50 um, 413
buffers) was tried first and cost the read paths 0.27 ns at the ECO.

=======================  ===========================  =============================
Figure                   r17 (508591d, trial)         r18 (b6582f4, clean)
=======================  ===========================  =============================
verdict                  FAIL: macros, drc,           FAIL: ir, electrical
                         electrical
setup, worst             +0.506 ns                    +0.452 ns
hold, worst              +0.126 ns                    +0.122 ns
drc                      79 markers                   0
electrical               stale pending row only       2 read data pins, 67.0 fF
ir                       0.37%                        did not run (feed points)
placed cells             33,952                       33,876
utilization              53.7%                        53.7%
power                    37.56 mW                     37.65 mW
=======================  ===========================  =============================

The project's checks on the final netlist: scan shift passed (10 chains,
4,541 flops), four-state passed, the BIST case passed, the figures passed
(2.0 seeds a crossing, 10 crossings, 53.72%), and the supply check failed
because sign-off's drop analysis had not run. Mutants stay at 24 of 30.
With --record the record check wrote its 15 figures and compared none.
