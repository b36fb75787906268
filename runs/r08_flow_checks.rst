r08: the integration checks seen to fail
========================================

The checks at the end of ``flow/global.tcl`` were run on faulty inputs, so
that each is known to stop the flow. Each run ended with exit status 1.

Constraints without the test-pin delays of the flow constraints, and with one
name that does not exist::

    CHECK FAIL: constraint matches nothing: get_ports no_such_port
    CHECK FAIL: unconstrained endpoints: u_core/u_stub_tx/stub_data[9]$_SDFF_PP0_/SCE
    ...
    CHECKS FAILED: 4412

The placed database of r06 with bank 0 moved onto bank 1 and left unfixed,
and one supply pin of bank 2 let go::

    CHECK FAIL: macro u_core\/u_bank0\/u_macro is not fixed
    CHECK FAIL: macro u_core\/u_bank1\/u_macro overlaps u_core\/u_bank0\/u_macro
    CHECK FAIL: supply pin u_core\/u_bank2\/u_macro/VDDARRAY! is not connected
    CHECKS FAILED: 3

A false path to an output was not reported as an unconstrained endpoint,
because the timer takes the exception as a constraint.

The floorplan check is seen to fail by ``make check-floorplan-fails``, which
turns the FIFO a quarter turn in a copy of the placed DEF and expects the
check to reject it for that reason.
