r01: first synthesis of the complete RTL
========================================

The complete RTL was synthesized at ``GROUPS_PER_CYCLE`` = 5 with
``make synth``, at the slow corner and against the functional constraints.
Cells were counted from the netlist by ``scripts/cell_count.py``.

=============  ======  ==========
Kind           Cells   Area (um2)
=============  ======  ==========
registers       4,328     212,042
clock gates         1          31
buffers, inv    5,784      38,469
other logic    19,348     193,124
ties                2          15
standard       29,463     443,680
macros             12   1,521,925
pads               78   1,123,200
=============  ======  ==========

The plan expects about 19,800 synthesized cells at P = 5 and 30,000 placed.
The synthesized count is 1.5 times that, or 1.2 times without the buffers,
which layout removes and builds anew. The area of the standard cells after
placement (r02, 556,000 um2) stays under the 600,000 um2 that the outline
was sized for, so the core keeps its 52% at P = 5.

Synthesis reported the core clock missed by 6.5 ns. The path is the recovery
check from ``rst_n`` (an input on the crossing clock with 13 ns of input
delay) through logic to the asynchronous resets of the core registers::

    Note: [FLOW-046] the latest path runs from rst_n to
    u_core/u_datapath/u_search_issue/issue_seed[0]$_DFFE_PP0P_/RESET_B

While one path misses by that much, synthesis relaxes the whole clock, so
the datapath is built for a slower clock than it gets. The figures above
will change once the reset reaches the core from a register of the crossing
domain, as the architecture describes.

Not checked: equivalence of this netlist with the RTL.
