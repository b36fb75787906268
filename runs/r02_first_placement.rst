r02 to r04: first placement of the complete RTL
===============================================

The complete RTL was taken through floorplan, scan insertion, global and
detailed placement with ``make place timing``. Timing is at the slow corner
with 5% derates, the uncertainties of the constraints and ideal clocks, from
placement parasitics. The functional and BIST modes are limited by paths that
the layout cannot repair, so the runs were judged by the worst slack of each
kind of endpoint.

r02: as planned
---------------

Every floorplan and scan target of ``scripts/check_floorplan.py`` passed
(utilization 0.506, 10 chains, 4,324 scan flops, 4 synchronizer first stages
left plain). The worst setup slack in the functional mode was -8.71 ns, from
three kinds of path:

==========================================  =========  ===========
Endpoints                                   Count      Worst (ns)
==========================================  =========  ===========
recovery at core registers, from ``rst_n``  2,639      -8.70
BIST comparators ``u_cmp_bank*/fail``       9          -1.80
``u_stub_fifo``                             10         -0.66
``u_search_issue``                          22         -0.56
``u_read_crossbar`` capture registers       44         -0.40
``u_best_two``                              30         -0.26
``u_seed_queue``                            6          -0.07
==========================================  =========  ===========

The recovery paths and the comparators are in the RTL. ``rst_n`` reaches
the asynchronous resets through logic, where the architecture has the core
take its reset from a register of the crossing domain. The comparators
check a macro's output in the cycle it arrives, 6.9 ns after the clock.

The worst datapath paths start at ``u_slot_timer/slot[*]`` in the crossing
domain and run through 25 to 30 cells into core registers, with the 0.76 ns
of uncertainty between the two clocks. A capture register paid 1.5 ns of
wire because the placer had left it in the spine, 400 um from its bank::

    6.91    6.91 ^ u_core/u_bank7/u_macro/B_DOUT[29]
    0.87    7.84 ^ rebuffer1374/Y (sg13g2_inv_1)
    0.65    8.49 ^ rebuffer1375/X (sg13g2_buf_1)
            8.49 ^ u_core/u_datapath/u_read_crossbar/capture[253]$_DFF_P_/D
           -0.40   slack (VIOLATED)

r03: capture registers held at their banks
------------------------------------------

Each bank's 32 capture registers and its comparator's register were put in a
group held to the half channel in front of the bank's pin edge
(``flow/capture_regions.tcl``). The capture paths improved to -0.36 ns, but
the comparator registers then sat away from their logic and fell to -3.8 ns,
and the BIST write data to the far banks showed (38 pins, -1.22 ns). The
comparator registers were taken out of the groups again.

r04: capture groups and setup repair
------------------------------------

Setup repair was added after ``repair_design``, set to close the ends within
reach while the recovery paths cannot meet.

==========================  ==========  ==========
Worst slack (ns)            r02         r04
==========================  ==========  ==========
recovery                    -8.70       -7.88
BIST comparators            -1.80       -4.53
BIST write data             met         -0.93
``u_stub_fifo``             -0.66       -0.99
``u_search_issue``          -0.56       -0.76
``u_read_crossbar``         -0.40       -0.36
``u_best_two``              -0.26       met
``u_seed_queue``            -0.07       met
==========================  ==========  ==========

By mode (r04):

=======  ==========  ==========  ==========
Mode     WNS (ns)    TNS (ns)    Hold (ns)
=======  ==========  ==========  ==========
func     -7.88       -20,096     -0.32
shift    11.92       0           -0.32
capture  11.92       0           -0.32
bist     -7.88       -20,096     -0.32
=======  ==========  ==========  ==========

The BIST mode shows the functional figures because its case analysis names
``u_core/u_mbist/bist_select_reg/Q``, which the netlist calls
``u_core/u_mbist/bist_select$_DFFE_PP0P_``. The mode report lists it under
``constraint_matches_nothing``.

The placed target of -0.43 ns is not met. The datapath misses left after
repair (-0.99 and -0.76 ns) are both on paths from the slot counter of the
crossing domain and need a core copy of the counter or a stated multicycle.
Hold is not judged before the clock tree. Routing, and so the DRC count, was
not run.

r09: later RTL
--------------

The RTL of the comparators and the stub FIFO changed after r06, and the flow
was run again unchanged. The FIFO and search paths now meet or nearly meet;
the recovery paths (2,725 ends, -8.31 ns) and the comparators' new
``mismatch_held`` registers (-3.52 ns) remain. The capture registers of
banks 5 and 6 now miss by 0.80 ns: each bank output also drives the
comparator, away from the bank, and the long wire is on the capture path::

    6.94    6.94 ^ u_core/u_bank5/u_macro/B_DOUT[29]
    0.50    7.43 v rebuffer6805/Y (sg13g2_inv_1)
    1.10    8.53 ^ rebuffer6804/Y (sg13g2_inv_1)
            8.66 ^ u_core/u_datapath/u_read_crossbar/capture[189]$_DFF_P_/D
           -0.80   slack (VIOLATED)

A comparator that reads the capture registers would leave the bank output a
single short wire.
