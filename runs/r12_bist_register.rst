r12: placement with the BIST command registered at each macro
==============================================================

r11 missed the placed setup target only on the BIST command that one
register in ``u_mbist`` drove to the nine two-port macros. The RTL now
registers the command beside each macro (``bist_port``, one instance a
macro), and the controller checks the answers a cycle later. The outline is
the frozen one of r11. ``make place timing check-floorplan`` passed every
check.

==============================  ============  ============
Figure                          r11           r12
==============================  ============  ============
standard cells placed           30,111        30,470
utilization                     0.522         0.526
func and bist setup WNS (ns)    -0.541        -0.040
func and bist setup TNS (ns)    -1.520        -0.055
shift and capture setup (ns)    +12.07        +11.56
hold before the clock tree (ns) -0.42         -0.49
==============================  ============  ============

The worst path is now a comparator's capture register, fed straight from
its macro's output::

    setup_worst core_clk -0.040 u_core/u_cmp_bank3/captured[16]$_DFF_P_/D

It has the same 6.9 ns macro clock-to-output as the bank read path and is
closed the same way, by the bank clock advance of the clock tree. Every
mode meets the placement target of -0.43 ns.
