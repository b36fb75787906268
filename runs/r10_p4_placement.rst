r10: placement at P = 4 with the sign-off views
===============================================

The RTL was rebuilt after the first placement: reset bypasses behind mux
cells, BIST comparators that capture before they compare, the FIFO read one
cycle later, and ``GROUPS_PER_CYCLE`` set to 4 from the first cell count.
The layout now reads the flow platform's technology, cell and pad views,
the ones that the sign-off tools load, because a DEF made with the kit's own
technology file names its TopMetal via rules differently and could not be
read back (ODB-0421). The pad links find their via rule by its cut layer,
and the corner cells sit on the pad site of those views.

``make place timing`` took about two minutes on 8 threads. Every check of
the flow passed, and ``make check-floorplan`` passed all 36 targets.

==============================  ============  ============
Figure                          r09 (P = 5)   r10 (P = 4)
==============================  ============  ============
standard cells placed           34,771        30,111
flip-flops and latches          4,433         4,395
utilization                     0.506         0.495
func setup WNS (ns)             -8.31         -0.309
func setup TNS (ns)             -20,956       -0.368
shift and capture setup (ns)    +11.57        +12.07
hold before the clock tree (ns) -0.24         -0.41
==============================  ============  ============

The worst functional path is the bank read into its capture register,
where the macro's 6.9 ns clock-to-output leaves little else::

    setup_worst core_clk -0.309 u_core/u_datapath/u_read_crossbar/capture[17]$_DFF_P_/D

This path is meant to be closed by the clock tree, which can clock the
banks ahead of their capture registers. Everything else in the core has at
least 2.8 ns. The crossing-domain outputs have 1.22 ns and the ring 41 ns.

``signoff run --early`` on ``build/flow/2_place.def`` passed lock, sdc (44
items), constrained (33) and exceptions (3), verdict PARTIAL. Not run:
clock tree, routing and everything after it.
