r11: the outline fixed at RTL freeze
====================================

With the RTL frozen, the core was sized from the placed cell area of r10
(509,669 um2 without fill) for 52% utilization as the plan defines it:
1,965.60 um, with a keep-out of 393.12 um and a die of 2,640 um. Nothing
else changed. ``make place timing check-floorplan`` passed every check.

==============================  ============  ============
Figure                          r10           r11
==============================  ============  ============
core side (um)                  2,026.08      1,965.60
die side (um)                   2,710         2,640
utilization                     0.495         0.522
func setup WNS (ns)             -0.309        -0.541
func setup TNS (ns)             -0.368        -1.520
hold before the clock tree (ns) -0.41         -0.42
==============================  ============  ============

The worst paths are no longer the bank reads but the BIST command that
``u_mbist`` sends to every macro. One register drives the nine two-port
macros' ``B_BIST_REN`` pins, which take 1.4 ns of setup, through a chain of
small buffers across the core::

    0.00    0.00 ^ u_core/u_mbist/bank_b_ren$_DFF_PN0_/CLK
    1.27    3.01 ^ rebuffer5557/X (sg13g2_buf_1)
    1.28    7.37 ^ load_slew8002/X (sg13g2_buf_1)
            7.57 ^ u_core/u_bank0/u_macro/B_BIST_REN
           -0.53   slack (VIOLATED)

The smaller core brought the macros closer to each other but not to the
BIST controller. The fix belongs in the RTL: a register stage for the BIST
command at each macro, beside its comparator.
