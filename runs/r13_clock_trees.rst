r13: clock trees and repair at both corners
==========================================

The clock tree stage was written on the placement of r11 and finished on the
RTL with a register stage for the BIST command at each macro (``bist_port``),
which was synthesized and placed again first. Both corners are loaded, slow
and fast, and the figures are those of the stage's own report on placement
parasitics with propagated clocks.

First tree
----------

The first tree was built on all clocks with 8 sinks a cluster and buffers at
most 200 um apart, with a hand-built branch for the macros' clock pins. It
came out as chains of single buffers across the die, 17 to 18 levels and
719 buffers for 3,742 sinks, with a latency of 2.4 to 2.6 ns. The BIST clock
gate stood near the BIST controller, far from the core clock pad, so its
clock input crossed the die and the gate took 1.5 to 2.2 ns::

    2.17    2.76 ^ u_core/u_clock_reset/u_bist_gate/u_cell/GCLK (sg13g2_slgcp_1)
    ...
           -5.85   slack (VIOLATED)     bank_b_ren -> u_bank2/u_macro/B_BIST_REN

The crossing clock mux had the same fault (0.95 ns, from the pad's 0.68 ns
edge over a long wire).

Fix
---

- The BIST clock gate and the crossing clock mux are placed beside their
  clock pads and the ring clock mux beside its own, and each drives its tree
  through a strong buffer beside it.
- The core clock pad drives three buffers beside it: the bank branch, the
  register tree, and the clock pins of the gate and the muxes.
- Each tree is built alone, without the spacing limit, and the trees are
  matched by hand: delay buffers at each root until the mean late arrivals
  meet, and the bank branch ahead of the registers by a set lead.

On the netlist of r11 this gave 6 levels and a skew of 150 ps on the
register tree, and after repair a slow-corner setup slack of +0.005 ns and a
fast-corner hold slack of +0.101 ns.

Bank branch
-----------

On the new netlist, the hand-built bank branch (one buffer a macro, one a
column) left bank 1 late, because a column buffer drove its macros over
900 um. Bank 1 was clocked after the BIST comparators that capture its read
data::

    1.09    2.27 ^ bank_clock_u_core_u_bank1_u_macro9499/X (sg13g2_buf_8)
    7.26    9.70 ^ u_core/u_bank1/u_macro/A_DOUT[16]
           -0.76   slack (VIOLATED)     u_cmp_bank1/captured[16]

The bank branch is now a tree of its own from its root buffer, built like
the others, and the lead was raised from 0.6 to 1.0 ns, since the paths into
the banks start at registers beside them. It was raised to 1.3 ns after the
ECO of r15, where local skew left a read path into a BIST comparator short.

==================================  ==========  ==========  ==========
Figure                              first tree  hand bank   bank tree
==================================  ==========  ==========  ==========
register tree levels                17 to 18    6           6
register tree mean arrival (ns)     3.65        2.40        2.55
bank branch mean arrival (ns)       3.25        1.84        1.60
BIST, crossing, ring (ns)           3.99, 3.68  2.45, 2.43  2.62, 2.60
                                    3.69        2.49        2.60
setup WNS after repair, slow (ns)   -5.85       -0.763      +0.086
setup TNS after repair, slow (ns)               -8.50       0.000
hold WNS after repair, fast (ns)                +0.100      +0.100
==================================  ==========  ==========  ==========

The first column is before repair, and the last is the final run, after the
pad ring moved 2 um inwards (r16). A delay buffer goes in only for a gap of
over 70 ps, because one buffer on a long root wire can add 280 ps. The shift
mode then had hold misses from the scan inputs and from the ring domain, whose
clock in test mode comes over a long wire to the ring clock mux. Its own hold
pass left +0.101 ns at the fast corner, and the capture mode had nothing left
to repair.

Not judged here: clock slew and port skew, which sign-off measures on
extracted wires.
