r06: north and south supply pads not joined to the ring
=======================================================

The grid generator reported, after building the grid of r05::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 53 part(s) with
    216 cell and 0 block pins. The largest: (626.000, 2420.000) -
    (901.000, 2670.000) um, 18 cell and 0 block pins, with a port; ...

The part at (626, 2420) holds the north quarter supply pair. Counting the
pad-to-ring shapes on each side showed that the generator had linked the pads
of the west and east sides only:

======  =====  =====  =====  =====
Net     North  South  West   East
======  =====  =====  =====  =====
VDD     0      0      22     29
VSS     0      0      22     31
======  =====  =====  =====  =====

A link leaves the pad on the layer that crosses the ring's side. On the north
and south sides that is TopMetal1, and the pads' vss rail on TopMetal1 lies
between the vdd rail and the core, so no link can be drawn. Eight of the
twelve core supply pads fed nothing, while the layout checks passed, because
``check_power_grid`` follows the shapes and not the pads.

Fix (``flow/pad_links.tcl``, ``flow/pdn.tcl``):

- the ring order was turned, VDD outside and VSS inside;
- each north and south VDD pad is linked on TopMetal2, from its own
  TopMetal2 pin straight onto the outer ring;
- each north and south VSS pad is linked on TopMetal1, from its vss rail
  across the VDD ring to the inner ring, with a TopVia2 array there;
- only the twelve core supply pads are wired to the ring. The other pads and
  the fillers take the core supply over their own abutting rails.

=======================================  ======  =====
Figure                                   Before  After
=======================================  ======  =====
core supply pads linked to the ring      4       12
supply shapes beyond the ring, W and E   104     6
=======================================  ======  =====

The links were looked at in a picture of the north middle pair. Routing and
DRC of the links have not been run, and the drop that the twelve pads give is
for the grid's drop analysis.
