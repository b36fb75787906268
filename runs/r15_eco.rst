r15: ECO on the routed database
===============================

``flow/eco.tcl`` times the routed database in the functional mode at both
corners on extracted wires, mends what it finds, routes again and fills the
rows. Its first target was the one functional miss of the route (r14)::

    Startpoint: scan_lockup_6_14 (negative level-sensitive latch clocked by xing_clk)
    Endpoint: u_core/u_datapath/u_seed_queue/entry_high[10][5]$_DFFE_PP_ (SCD)
    2.26   17.13 v u_pad_clk_xing/p2c (sg13g2_IOPadIn)
          -0.29   slack (VIOLATED)

A lockup latch opens on the falling edge of its clock, and a clock pad's
falling edge comes 3.7 ns later than its rising edge at the slow corner
(the board's drive into the pad). The scan path from the latch to the next
domain's register then has 4.35 ns less the pad. Such a latch now takes its
clock from its tree's root net, ahead of the tree and the delay buffers, so it
opens about 1.5 ns earlier. Only scan data passes a lockup latch, and an
earlier clock widens its hold margin too.

The first sign-off run (r16) then failed the macros' pin limits: 60 pins
over their slew limit (0.6 ns at the slow corner) and 26 over their
capacitance limit (64 fF at a bank's read data outputs)::

    u_core/u_bank7/u_macro/A_ADDR[2] 1.933 ns (at most 0.5952)
    u_core/u_bank6/u_macro/B_DOUT[16] 196.4 fF (at most 64)

``repair_design`` alone did not hold them: the repairs led wires across the
banks, and moved hand-placed buffers towards their loads. The ECO now puts a
buffer of its own in front of each such input pin, outside the halo, keeps
it with ``set_dont_touch`` and locks it in place during the repairs, then
looks for such pins again after the repairs. This took the slew misses from
60 pins to 1 (0.610 ns at ``u_bank7/u_macro/B_ADDR[6]``, against 0.595).

The same buffers on the read data outputs did not help. The channels in
front of the pins are full, so 58 buffers went more than 12 rows away, the
capacitance misses only fell from 26 to 23, and the added wire made one read
path miss at sign-off::

    fail setup/func/slow_1p08V_125C: -0.22717 ns (at least 0),
      u_core/u_bank7/u_macro/A_DOUT[15] to u_core/u_cmp_bank7/captured[15]$_DFF_P_/D

The outputs are now left to ``repair_design``. Without their buffers the
ECO's own timing still showed that path at -0.272 ns, from local skew
between bank 7's leaf and the comparator's, so the bank lead went from 1.0
to 1.3 ns (r13). Sign-off then found one read path left, where bank 6's
read data runs across the bank to a comparator below it::

    fail setup/func/slow_1p08V_125C: -0.074467 ns (at least 0),
      u_core/u_bank6/u_macro/B_DOUT[16] to u_core/u_cmp_bank6/captured[16]$_DFF_P_/D

The ECO's extraction had read that path 0.13 ns better. A capture register
of read data that keeps less than 0.2 ns on the ECO's own extraction now gets
its clock delayed by buffers at its own clock pin, as long as its outputs
keep 1 ns. Six registers took seven buffers, and the one above has 0.264 ns
on the ECO's extraction.

==================================  ===========  ===========
Figure                              before ECO   after ECO
==================================  ===========  ===========
setup WNS, func, slow (ns)          -0.168       +0.060
setup TNS, func, slow (ns)          -0.219       0.000
hold WNS, fast (ns)                 +0.068       +0.125
lockup latches moved                             2
macro input pins buffered                        12
read capture clocks delayed                      6
router violations                   0            0
antenna violations                  0            0
cell area, no fill (um2)            558,173      565,532
==================================  ===========  ===========

These are the final run's figures, in the ECO's own extraction. All four
modes meet setup and hold there (shift and capture +6.137 ns setup). Open: the read data outputs stay
over 64 fF, because the channels in front of the banks have no free sites.
That needs room kept in the channels at placement.
