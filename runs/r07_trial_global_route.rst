r07: trial global route of the placed design
============================================

The placed design of r06 was routed globally on Metal1 to Metal5, outside
the flow, with capacity adjustments of 0.5, 0.4, 0.3 and 0.2 on Metal2 to
Metal5, to see whether the floorplan leaves room before clock tree and
routing stages are written. It took 8 s.

::

    [INFO GRT-9010] 1263 gcell edges exceed the adjusted capacity by 1521
    tracks; all have free tracks.

No edge is over its real capacity. The edges over the adjusted capacity lie
at the two sides of the spine, at the level of bank rows 2 to 4
(x near 1,160 um and 1,530 um), where the crossbar's wires leave the spine
towards the bank channels. The only net left unbuffered is ``clk_core``
(4,133 sinks), which the clock tree will take.

Not run: detailed routing, so no DRC count.
