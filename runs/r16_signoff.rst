r16: first sign-off runs of the filled layout
=============================================

``signoff run signoff/maesteg.toml -j 8 --out build/signoff/full`` was run
on the views in ``build/final/``: the database, the filled GDS with its seal
ring, and the feed points of the twelve core supply pads under ``[power]``.

First attempt
-------------

The sign-off tools read the routed DEF with the kit's cell and SRAM views
only, so every layout check stopped at the first bond pad::

    [WARNING ODB-0092] error: unknown library cell referenced (bondpad_70x70)

The layout tool's own database cannot be read by OpenROAD either (schema
0.139 against 0.129). ``flow/export_odb.tcl`` now has OpenROAD read the final
DEF with the pad and bond pad views and write the database, and
``[files] odb`` names it.

Run A (layout of r15 before its last changes)
---------------------------------------------

23 checks passed, among them slack (84 of 84: setup +0.569 ns, hold
+0.134 ns), clocks, sdc, constrained, grid, ir, antenna, placement, equiv,
rtl, gatesim and lvs (27 of 27). It failed on:

=============  ====================================================  =======================================
Check          Report line                                           Cause, fix
=============  ====================================================  =======================================
routing        ``DRT-0302 Unsupported multiple pins on bterm          each port had a pin on the pad cell and
               clk_core``; 58 nets above Metal5 (ports on            on the bond pad, on TopMetal2; one pin a
               TopMetal2)                                             signal port, on the bond pad's Metal5
drc            Pad.d: 78 of ``Min. Pad space to EdgeSeal = 7.50``     bond pads 40 um from the die edge, the
                                                                      kit's seal ring reaches 36.4 um
drc            TM2.bR: 78, bond pad to seal ring 3.6 um               pad ring moved 2 um in (seal ring 42)
drc            GFil.g 13.5%, M1.j 28.3%, M2.j 18.8%, M2Fil.h          fill: Activ and GatPoly between the bond
               (2 windows), M2Fil.c (3)                               pads too, denser metal squares
drc            Pad.fR (1,006 markers)                                 the kit's bond pad on its pad cell; noted,
                                                                      not counted
electrical     60 macro pins over slew (1.933 ns at                   ECO buffers in front of the inputs (r15)
               ``u_bank7/u_macro/A_ADDR[2]``, limit 0.595), 26 over
               capacitance (196.4 fF at ``u_bank6/B_DOUT[16]``)
structure      23 lockup latches not listed under ``[[allow]]``        configuration
macros         ``supply/tdmon``: no pin with USE POWER or GROUND       the monitor's abstract
record         ``runs/signoff.csv`` has no row                         configuration
=============  ====================================================  =======================================

Mutants stay open as listed in ``signoff/pending``.

Fill
----

Global densities of the filled layout, measured on the GDS before the run:

==========  ======  =======  =======  ============
Layer       Rule    Before   After    Least window
==========  ======  =======  =======  ============
Activ       35-55   32.96    37.06    32.3
GatPoly     >= 15   13.54    16.90
Metal1      35-60   28.27    37.88    29.4
Metal2      35-60   18.81    35.93    29.2
Metal3      35-60           51.61    34.2
Metal4      35-60           53.03    38.6
Metal5      35-60   31.23    54.96    41.6
==========  ======  =======  =======  ============

Windows are 800 um on a 400 um step (at least 25%). Metal2 keeps about one
point over its limit.

Run B (partial, stopped)
------------------------

On the layout with buffers at every macro pin, sign-off found one read path
short (-0.227 ns at ``u_bank7/u_macro/A_DOUT[15]``), so the run was stopped
and the ECO changed (r15).

Run C (final layout)
--------------------

24 checks passed, among them slack (84 of 84: setup +0.211 ns, hold
+0.127 ns), routing (6 of 6, no router violation), ir (0.32% on VDD, 0.21% on
VSS, limit 1.6%), clocks, electrical fanout and slew, grid, antenna, lvs
(27 of 27) and gatesim. The drc check no longer reports density, TM2.bR or
Pad.d. It failed on:

=============  ==============================================  ==============================================
Check          Report line                                     Cause
=============  ==============================================  ==============================================
drc            MnFil.a1 on Metal1 to Metal5, 15,775 to          fill squares of 0.6 um; the kit's filler
               73,674 each (``Min. Metal2:filler width``)        rules want 1.0 um
drc            MnFil.b (236), M2Fil.c (11)                      squares of neighbouring pieces on grids of
                                                               their own; fill in the monitor's keep-out,
                                                               whose cell has no layout to keep it out
drc            Pad.dR: 78                                      bond pads 5.6 um from the seal ring, 7.5
                                                               recommended; no room in the frozen outline
electrical     capacitance: 7 read data outputs (158.7 fF at   no free site in the channels in front of
               ``u_bank6/u_macro/B_DOUT[16]``, limit 64)       the bank pins
structure      23 lockup latches not under ``[[allow]]``        configuration
macros         ``supply/tdmon``                                the monitor's abstract has no supply pins
record         no row in ``runs/signoff.csv``                  configuration
=============  ==============================================  ==============================================

After the run, ``fill.py`` drops the 0.6 um squares, puts each pass on one
grid, and takes the keep-out from the floorplan. On the new GDS no filler is
under 1.0 um wide, none is closer than 0.42 um to another filler or to drawn
metal, none lies in the keep-out, and the global densities are Activ 36.07%,
GatPoly 16.09%, Metal1 35.62%, Metal2 35.67%, Metal3 to Metal5 51 to 56%.
These were measured with own scripts. The drc check has not been run on that
GDS.
