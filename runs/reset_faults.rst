=====================================================
Run reset_faults: handshake ports and the APB bridge
=====================================================

1 Faults
========

Two faults showed at the unit's ports around a reset.

The five handshake outputs (``req_ready``, ``smp_valid``, ``l2_req_valid``,
``l2_rd_ready`` and ``apb_pready``) were flip-flops with a synchronous
reset behind their domain's reset synchronizer. A reset that fell between
clock edges cleared them only at the next edge, so at the first edge of
the reset they still offered or accepted a transfer that the same edge
cleared. The Interface Specification, section 6, requires 0 at every edge
while the reset is low. The bench's reset monitor (``held``) and its APB
master skipped the first edge after a reset fell, and every bench reset
but one fell between edges, so no run showed it. The one that fell on a
``clk`` edge (``test=invalidate,seed=7`` at 11225.000 ns) failed in the
final netlist's gate-level run of release 1.2.

The bridge's ``pclk`` half read the core status synchronizer's reset
value as "core running" for two ``pclk`` edges after an APB reset. A
write started at once after ``presetn`` rose was toggled across, performed
by a core that left its reset in those edges, then answered with
``apb_pslverr`` 1 once the status showed the earlier reset, and performed
again when the toggle returned to 0.

2 Fix
=====

==========================  ==============================================================
Commit                      Change
==========================  ==============================================================
``63c84a6``                 each output ANDed with its domain's synchronizer output; the
                            units' own handshakes use the port value
``acc65dd``                 the status synchronizer resets to "core in reset", and a
                            two-bit ``status_sampled`` register holds off the start and
                            the answer of an access until both status stages hold a sample
``18edb63``                 the gate takes the synchronizer's last stage, not its
                            test-mode output, so that shift mode has no path from
                            ``rst_n`` or ``presetn`` to the ports
``dad1342``, ``74c7614``    bench: every edge judged while a reset is low, every reset
                            fall kept at least 25 ps from both clocks' edges, and the run
                            ``test=reset_phases,seed=12``
==========================  ==============================================================

The new run sweeps ``rst_n`` over ten phases of the ``clk`` period, twice
each, with a request, a sample and an L2 read waiting, and ``presetn`` over
eight phases of the last ``pclk`` period of a ``THROTTLE`` write, twice
each, judging all five outputs at every edge of the reset. It then releases
``presetn`` first, starts a write of 0x5A to ``THROTTLE`` 0, 1 or 2 ``pclk``
cycles later and releases ``rst_n`` from 20 ns before to 70 ns after
``presetn`` in 3 ns steps (93 writes), and requires an error to leave
``THROTTLE`` at 0x04 and a normal completion to set it.

3 Results
=========

The bench of ``74c7614`` was run (``signoff run --only design,bench``)
once on the RTL before the fix (commit ``c8ff8f9``'s ``rtl/``) and once on
the RTL of ``74c7614``.

==============================  ==================================  ==================
Run                             RTL before the fix                  RTL after the fix
==============================  ==================================  ==================
``reset_phases``, ``rst_n``     20 of 20 falls missed (all four     0 of 20
                                core outputs high at edge 1)
``reset_phases``, ``presetn``   16 of 16 falls missed               0 of 16
``reset_phases``, release       14 of 93 writes with an error and   0 of 93
order                           an effect (``rst_n`` 28 to 46 ns
                                after ``presetn``, start 0 or 1
                                cycle)
``invalidate``                  FAIL (``req_ready`` in reset)       PASS
``core_reset``                  FAIL (``l2_rd_ready`` in reset)     PASS
``apb_reset``                   FAIL (``req_ready`` in reset)       PASS
other 8 runs                    PASS                                PASS
==============================  ==================================  ==================

A line of the run before the fix::

    BENCH note: core reset phases: 20 of 20 falls missed, edges high: l2_rd_ready 20 l2_req_valid 20 req_ready 20 smp_valid 20
    BENCH note: APB reset phases: 16 of 16 falls missed, 16 fell before completion, edges high: apb_pready 16
    BENCH note: release order: 14 of 93 writes missed

With the fix, the top's coverage and mutants were run again on ``74c7614``:
lines 100% (761 of 761), branches 99.36% (309 of 311), mutants 28 of 30
and 20 of 20 in control logic. The two survivors are those of record
``mutants_2`` (0 and 3). The twelve runs take about 19 s of simulation, the new
run 2.1 s.

The sweeps' two guards (no cycle found with a request, a sample and an L2
read waiting, and fewer than half the APB falls before the access
completes) did not fail in these runs. Section 4 shows them failing. The
gate-level runs and the layout are in record ``top_reset_1``.

4 Guards seen failing
=====================

``tests/reset_guards/bad_input.sh`` makes each guard fail on a copy of the
top bench in which one line is changed. It builds every copy and the
committed bench with Verilator from the files of ``design.json``, with
the macro models and the compile options of the sign-off bench stage and
a clock-gate model of its own, and runs ``test=reset_phases,seed=12``. An edited run passes the script only
when it ends in ``BENCH FAIL`` and every failure is its own guard's
message, and the committed bench must end in ``BENCH PASS`` with neither
message. A missing tool or source, an edit that does not match exactly one
line, a build error, a run error or a time-out fails the script. The
guards, the committed bench and the RTL are unchanged.

The script was run at commit ``e348aa5``. The copies and their results
are listed below.

====================  ===============================================  ==========================
Copy                  Edit                                             Result
====================  ===============================================  ==========================
``no_sample_wait``    ``core_phase_point`` sets ``smp_stall_pct`` to   guard fails at 20 of 20
                      0 in place of 100, so no sample waits            points, run fails with 20
                                                                       errors
``late_presetn``      ``apb_phase_point`` waits ``length + 10 ns`` in  0 of 16 falls before
                      place of ``length - 10 ns``, so ``presetn``      completion, run fails with
                      falls after the write completes                  1 error
committed bench       none                                             16 of 16 falls before
                                                                       completion, run passes
====================  ===============================================  ==========================

The script's output (the first of the 20 lines of the first copy)::

    PASS no_sample_wait: BENCH FAIL with 20 errors, 20 of 20 failures from the guard
    BENCH FAIL at 542.743 ns: core reset phases: no cycle with a request, a sample and an L2 read waiting at phase 47 ps
    PASS late_presetn: BENCH FAIL with 1 errors, 1 of 1 failures from the guard
    BENCH FAIL at 13845.000 ns: APB reset phases: only 0 of 16 falls came before the write completed
    PASS reference: BENCH PASS
    BENCH note: core reset phases: 0 of 20 falls missed, edges high: none
    BENCH note: APB reset phases: 0 of 16 falls missed, 16 fell before completion, edges high: none

The script took 10 min 3 s. Each build takes about 5 min, nearly all of it
in the C++ compile, and each run about 1.3 s, so the two copies are built
side by side and the committed bench after them. The script needs
Verilator 5.046 first on the path, because the Verilator 5.032 in
``/usr/bin`` fails to compile the generated C++ (``lvalue required as
left operand of assignment``), which the script reports as a build
failure. It is run by hand and is in neither ``make check`` nor CI.
