=============================================
Run slice_place_gate: placement gate on slice
=============================================

1 Purpose
=========

Placement must stop on a constraint that names nothing, an unconstrained
endpoint, an illegal macro or an unconnected supply, so that no later stage
builds on such a database. ``flow/common/gate.tcl`` holds these tests, and
both levels call it at the end of global and detailed placement.

2 First run on the slice
========================

The gate's first run, on the slice's existing global-placement database,
stopped on 2,466 supply pins. Repair had inserted buffers after the power grid
was built, and nothing joined their VDD and VSS pins to the supply nets.

::

    GATE FAIL supply pin wire2373/VSS is unconnected
    GATE FAIL supply pin wire2373/VDD is unconnected
    ...
    GATE test: 2466 failures

The grid's own connectivity check (``check_power_grid``) also failed there,
because globally placed cells are not yet on their rows. That test now runs
only after detailed placement.

3 Fix
=====

Both stages run ``global_connect`` after the last repair. The gate then passed
at global and detailed placement of the slice::

    GATE global placement: pass
    GATE detailed placement: pass

4 Seen to fail
==============

A copy of the placed slice was spoiled four ways in one session: an SDC line
naming a port that does not exist, every output delay removed, one SRAM moved
onto its neighbour and one cell's VDD pin disconnected. The gate found each::

    GATE FAIL constraints: [WARNING STA-0366] port 'no_such_port' not found.
    GATE FAIL timing setup: Warning: There are 120 unconstrained endpoints.
    GATE FAIL macro u_chroma.g_bank\[1\].u_sram.u_macro overlaps u_chroma.g_bank\[0\].u_sram.u_macro
    GATE FAIL supply pin _19082_/VDD is unconnected
    GATE probe: 23 failures

The spoiled copy was made in the build folder and is not kept.
