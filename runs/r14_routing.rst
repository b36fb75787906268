r14: global and detailed routing
================================

The clock tree stage of r13 was routed on Metal2 to Metal5. Metal1 holds the
rails and the cells' pins, and TopMetal1 and TopMetal2 the grid.

Global route
------------

With the adjustments that served other IHP blocks (0.65 on Metal2, 0.5 on
Metal3, 0.15 above), the first global route ended with 657 tracks over the
adjusted capacity, 412 of them on Metal3, and none over the real capacity::

    [INFO GRT-9010] 462 gcell edges exceed the adjusted capacity by 657 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1166.4, 1512.0) (1195.2, 1540.8) um: 103% of what detailed routing can fill

The congestion report puts the edges at the mouths of the bank channels,
where the spine meets the corners of the banks (x near 1,120 and 1,485 um,
y near 1,455, 1,910 and 2,035 um), and between the two factor tables. Metal5
carried 12% of its capacity and is the only layer over the banks. More
rounds of the router changed nothing. Metal5 now keeps 90% of its tracks and
Metal3 60%, which left 75 tracks over on that netlist. On the final netlist,
with the BIST register stage at each macro in the channels, 515 tracks stay
over the adjusted capacity after repair, none over the real capacity, and the
tightest gcell is 113% of what the detailed router can fill. The detailed
router cleared it, so the placement was left as it is.

Detailed route
--------------

The first detailed route ended with 25 violations, all TopVia2 cut shorts
and spacings on VSS at (778, 2310) um::

    Violations left: 19 Cut Spacing on TopVia2, 6 Cut Short on TopVia2.

The north quarter VSS pad's link to the inner ring lies over a TopMetal1
strap of the grid, and both put a via array onto the ring at the same place,
with their cuts offset. ``pad_links.tcl`` now keeps the link's via array
2 um clear of the net's other vias on the ring. The route then closed with
no violation, and the antenna repair left none.

The sign-off router check failed on the ports (r16): each port had a pin on
the pad cell and one on its bond pad, both on TopMetal2, and the checker
takes one pin a port. ``pads.tcl`` now keeps one pin for each signal port,
on its bond pad's Metal5.

=============================  ============  ============  ============
Figure                         r11 netlist   BIST stage    final
=============================  ============  ============  ============
over adjusted capacity         657 tracks    499 tracks    515 tracks
over real capacity             0             0             0
router violations              25            0             0
antenna violations             0             0             0
setup WNS, slow (ns)           not timed     -0.903        -0.913
setup TNS, slow (ns)           not timed     -49.85        -35.03
hold WNS, fast (ns)            not timed     +0.070        +0.068
=============================  ============  ============  ============

The first column had the stock adjustments, the others those above. The
final column also has the pad ring 2 um further in (r16) and a bank lead of
1.3 ns (r13).

Timing is on extracted wires with the flow's constraints, in which the test
pins are free. Its worst paths run from ``test_mode`` and ``scan_en`` into
the ring domain, which the functional constraints hold constant, and from
two lockup latches. In the functional mode alone the worst path was
-0.168 ns (r15).
