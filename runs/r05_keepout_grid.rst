r05: power grid at the keep-out
===============================

The floorplan check found supply shapes below TopMetal2 inside the keep-out
on the first placement of the complete RTL::

    FAIL  only TopMetal2 of the grid crosses the keep-out (10 shapes below it)

Each of the five TopMetal1 straps that meet the monitor ended 1.7 um inside
its outline, on both the north and the south side. The grid generator cuts a
strap at an instance's obstruction less its own spacing rule, which for this
wide metal lies inside the outline.

The keep-out now carries a TopMetal1 obstruction of its own, 5 um wider than
the square on every side (``flow/macros.tcl``). The lower layers are left
open beside it, since the monitor's pins are reached on Metal2 from the
south. That moved the strap ends out of the square, and also
cut the west side of the inner core ring, which then lay within the wide-metal
spacing of the new obstruction. The ring was moved 10 um from the core
(``ring_offset`` in ``flow/settings.tcl``), which leaves 7.6 um to the pad
cells.

==================================================  ======  =====
Figure                                              Before  After
==================================================  ======  =====
grid shapes below TopMetal2 in the keep-out         10      0
west ring segment beside the keep-out (VDD)         cut     whole
TopMetal2 straps across the keep-out                5       5
of these, joined to the west ring                   1       2
==================================================  ======  =====

Only the core supply pads are now wired to the ring (r06), and the ring was
turned so that VSS is the inner one.

Open: three of the five TopMetal2 straps over the keep-out still end at the
first TopMetal1 strap east of it and do not reach the west ring. Neither the
pad stripes nor the ring's obstruction explain it, and the grid generator
reports no failed via there. The southwest quarter is fed from the
south ring and the straps north of the keep-out until the drop analysis says
whether the straps must be placed between the west pads.
