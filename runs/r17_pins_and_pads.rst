r17: monitor supply pins, read data buffers and the pad ring
============================================================

Run r16 failed four layout checks besides the fill shapes. This run took the
layout of commit 508591d through the whole sign-off run
(``make signoff SIGNOFF_OUT=build/signoff/trial``, 8 threads) after three
changes to the flow.

Monitor supply pins
-------------------

The macro check wants a supply and a ground pin on every macro::

    fail supply/tdmon: 2 faults: its LEF has no pin with USE POWER, its LEF has no pin with USE GROUND

The monitor's abstract now has VDD and VSS bars on TopMetal1 for its
substrate and well ties, and a macro grid drops TopVia2 arrays from the
TopMetal2 straps onto them. The first try put the pins on TopMetal2 under
the straps. The grid generator then cut its straps at the pins, and the
flow's supply check stopped at global placement::

    [WARNING PSM-0039] Unconnected instance u_tdmon/VDD at location (529.200um, 557.640um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The GDS has no layout for the monitor, so the stream now draws the
abstract's pin shapes into its cell, and the vias land on metal. The
floorplan check accepts a grid via in the keep-out only where it lands on
one of these bars.

Read data outputs
-----------------

Seven read data outputs drove up to 158.7 fF in r16. Their loads sit where
the channels meet the spine, so the wire runs up to 400 um. A buffer from
the ECO could not stay in front of the pin, because on the routed layout the
legalizer moved it::

    [WARNING DPL-9537] On the routed layout 30 cell(s) moved over 12 rows, macro_pin_buffer18394 by 298.9 um, since no place was free nearer.

Placement now gives each macro output whose loads lie more than 100 um away
a buffer just outside the halo, locked on a free site (318 outputs). The
largest read data load at sign-off is now 57.6 fF (``u_bank6`` ``B_DOUT[15]``,
not buffered, its loads were within 100 um at global placement).

Pad ring
--------

The bond pads moved 2 um further from the seal ring, for Pad.d's 7.5 um.
That was not enough. The deck's recommended rule Pad.dR asks for 25 um,
the distance for wedge bonding, and still failed on all 78 pads::

    edge-pair: (46.135,2001.135;46.135,2066.86)/(36.4,2089.887;36.4,1978.108)

This run's DRC also found one Metal2 density window under its minimum::

    M2Fil.h: window (0,0)-(800,800), ratio 23.003 %, limit 25.000 % (min)

That window holds the monitor's keep-out, which gets no fill, and the
corner of the pad ring, which had none either. Both are fixed for the next
run (r18). The bond pads now start at 59.5 um (openings 25.2 um from the
seal ring), and the core ring is narrowed to two 3.75 um rings to keep the
frozen die. Metal1 and Metal2 also fill between the pad cells. The fill
alone, run on this layout, gives 30.8% in that window, measured on the GDS
with an own script that reads 23.0% on this run's GDS as the deck did.

Results
-------

==========================  ===========================  ==============================
Check                       r16 (ca82ad9)                r17 (508591d)
==========================  ===========================  ==============================
setup, worst of all modes   +0.211 ns                    +0.506 ns
hold, worst                 +0.127 ns                    +0.126 ns
electrical                  7 read data pins over 64 fF  pass (38 of 38 once the row went)
macros                      supply/tdmon                 pass
structure                   23 lockup latches            pass (listed under [[allow]])
drc                         264,000 markers on fill,     Pad.dR 78, M2Fil.h 1
                            Pad.dR 78
lvs                         pass (27 items)              pass (28 items)
ir drop, VDD                0.32%                        0.37%
placed cells                33,529                       33,952
utilization                 53.8%                        53.7%
==========================  ===========================  ==============================

The project's checks passed on this run's final netlist: scan shift through
all ten chains, four-state from reset, the BIST case on the netlist, the
supply check (0.465% drop on VDD at 1.25 times the power, worst rail at
43.7% of the allowed current) and the figures. Mutants stay at 24 of 30 and
the run figures were not recorded.
