==================================================================
Run clean_rebuild_2: make signoff from a clean checkout, release
==================================================================

1 Setup
=======

``make signoff`` was run in a fresh clone of commit ``80571d4``, in a folder
of its own outside the working checkout, with an empty ``build/``. Thread
counts are those of the Makefile: the slice 6, the top 8, the slice's whole
run 6 checks at a time and the top's 8. That commit made the slice's own
testbench (``tmu_slice_tb``) its main bench in place of the top bench, so
that a release counts its mutants (a release leaves an extra bench out).

The first pass built the slice to its final database, GDS and views and
the top through its ECO round 1, with no stop. The slice's whole run,
which goes beside the top's ECO, failed at its record check, so make
started no further step and ended after the top's round 1 (168.9 minutes).
The record checks failed because ``runs/signoff.csv`` still held the
figures of the former bench:

::

    FAIL  record       12 of 14 items passed, 0 s
            fail measured: 13 recorded figures were not measured: bench_fill_cycles_w4_latency1, ...
            fail power_mw: 56.715, recorded as 52.568 (within 1.05)
    SIGNOFF FAIL tmu_slice (not signed off): 27 passed; failed: record; ...

    FAIL  record       27 of 28 items passed, 0 s
            fail power_mw: 249.09, recorded as 232.45 (within 4.65)
    SIGNOFF FAIL ketou_tmu (not signed off): 28 passed; failed: record; ...

The slice's power now comes from its own bench's run ``seed=1`` at the
bench's default line and lookup rates (56.72 mW), where the top bench's
workload had given the slice in the unit 52.57 mW. The top's power figure
counts the four slices, so it rose from 232.45 to 249.09 mW. Both levels'
figures were recorded again with ``signoff run --record`` on this build
(commits ``ff293c8`` for the slice and ``93cc4b7`` for the top), and each of
those whole runs ended in ``SIGNOFF PASS``. The clone was brought to commit
``ff293c8`` (``runs/signoff.csv`` and a script only) and ``make signoff``
run again in it. It rebuilt nothing that the first pass had made, ran the
top's ECO round 2 and finish and the slice's whole run (pass), and then the
top's whole run, which failed on its record again, before ``93cc4b7``. The
project's checks and ``make handoff`` were then run in the clone with the
Makefile's own targets, as ``make signoff`` runs them.

``make signoff`` at commit ``93cc4b7`` from a clean checkout, in one go, is
run ``clean_rebuild_3`` (see its record or the README for its state).

2 Reproduction
==============

Every final database of this run is the same, byte for byte, as that of
the runs of record before it: the slice's ``final.odb`` as in run
``slice_route_5``, and the top's ``final.odb`` and ``final.def`` as in run
``top_route_8``. All layout and timing figures below therefore equal those
runs' figures. Only the slice's power, and the IR drop that follows from
it at the top, changed.

3 Stage times
=============

The stages are listed below in minutes from the start of the first pass,
from ``scripts/stage_times.py`` on the build (each stage's log, from its
creation to its last write). A stage that ran twice shows its second
attempt only; the first attempt is given in the notes. The second pass
started at 169.1 minutes.

===========================================  ======  ======  =======
Stage                                        Start   End     Minutes
===========================================  ======  ======  =======
slice synthesis to clock tree                0.0     2.9     2.9
slice routing                                2.9     33.0    30.1
slice routed views (SS, TT, FF)              33.0    34.3    1.3
top synthesis to clock tree                  34.3    42.9    8.6
top routing                                  42.9    87.3    44.4
slice ECO round 1                            35.2    66.2    31.0
slice ECO round 2, two attempts              67.1    107.8   40.7
slice finish and final views                 108.6   110.5   1.9
top ECO round 1, two attempts                110.5   168.9   58.4
slice whole run (beside the top's ECO)       110.5   119.0   8.5
top ECO round 2 (second pass)                170.1   171.8   1.7
top finish (second pass)                     172.9   175.1   2.2
slice whole run again (second pass)          169.1   177.4   8.3
top whole run (second pass)                  177.4   194.6   17.2
project checks and ``make handoff``          197.8   213.8   16.0
===========================================  ======  ======  =======

The critical path runs through the slice's routing and ECO (80.7 minutes
with one DRT-1231 retry of 18.7 minutes), its final views, the top's ECO
round 1 (58.4 minutes with one retry of 25.5 minutes), round 2 and the
finish (about 6 minutes), the top's whole run (17.2 minutes) and the
project's checks with ``make handoff`` (16.0 minutes). Without the stop,
``make signoff`` takes about 3 h 27 min on this machine.

Both retries were the known DRT-1231 stops on cells that the rounds did
not touch: ``u_decoder.u_pointer.line_high[29]`` in the slice's round 2
(as in run ``slice_route_5``) and
``u_request_queue.g_entry[1].entry_data[29]`` in the top's round 1 (as in
run ``top_route_8``). Each second attempt freed that cell's neighbourhood
and passed with 0 routing violations.

4 Sign-off
==========

Both whole runs pass on this build with the figures recorded again. The
slice's run (``signoff run signoff/tmu_slice.toml --record``) ended in
``SIGNOFF PASS tmu_slice: 27 passed``, and the top's (``signoff run
signoff/ketou_tmu.toml --record -j 8``, 18 minutes) in:

::

    PASS  slack        42 of 42 items passed, 93 s
    PASS  ir           3 of 3 items passed, 594 s
    PASS  mutants      2 of 2 items passed, 952 s
    PASS  drc          3 of 3 items passed, 1068 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ketou_tmu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The figures of both runs are given below, against the runs of record
before this one.

==========================  =========================  =========================
Figure                      This run                   Before
==========================  =========================  =========================
slice setup, hold           +14.3 ps SS, +9.2 ps FF    the same (slice_route_5)
slice IR drop               VDD 0.393%, VSS 0.376%     the same
slice power (SS)            56.72 mW, own bench        52.57 mW, top bench
slice mutants               28 of 30, 18 of 20         28 of 30, 17 of 20
top setup, hold             +14.9 ps SS, +9.6 ps FF    the same (top_route_8)
top port skew, clock slew   43.1 ps, 36.1 ps at TT     the same
top IR drop                 VDD 1.452% at u_slice1,    VDD 1.35%, VSS 1.18%
                            VSS 1.188%, VDD_SENSE      VDD_SENSE 0.237%
                            0.237%
top power (workload)        249.1 mW                   232.5 mW
top mutants                 28 of 30, 19 of 20         the same
top cells, die area         29,360, 52,731.5 um2       the same
==========================  =========================  =========================

The top's VDD drop is now 0.048 points under its share of 1.5%. It stands
at ``u_slice1``'s VDD pins, so it follows the slice's power, which this run
takes from a bench run at a higher activity than the slice sees in the
unit's workload.

5 Release runs
==============

``signoff run --release`` ran on this build at commit ``93cc4b7`` in a clone
whose ``build/`` links to this run's level folders. The slice's release run
ended in ``SIGNOFF PASS tmu_slice: 28 passed``, with mutants at 28 of 30
(one set aside by rule) and 18 of 20, and the record check comparing all 14
figures within their tolerance. The top's release run then ended in
``SIGNOFF PASS ketou_tmu: 29 passed``, with mutants at 28 of 30 and 19 of
20, its levels check reading the slice's release run
(``build/signoff/tmu_slice/report.json says PASS``), and the record check
comparing all 28 figures within their tolerance.

6 Project checks
================

Every project check passes on this build, with the figures of run
``top_route_8``: the floorplan checks of both levels, the four-state check,
scan shift through every chain of both final netlists (9 top chains,
4,920 shift cycles), the clock tree (top insertion 405.4 ps and skew
159.1 ps at SS, clock-pin slew 59.3 ps at TT at the header SRAM), flat
timing in both modes at SS and FF against both reference registers (spread
+0.9 ps SS, -0.5 ps FF; boundary hold at least 89.6 ps SS and 40.5 ps FF),
the sensor check (CODE setup +603.4 ps, CODE_VALID +486.3 ps, TRIM hold
+11.6 ps at FF, 0 cells and 0 M1 to M5 shapes in the halo, ``VDD_SENSE``
0.237%), and the hand-off views with their check (largest difference
1.4 ps over 40 rows, tolerance 3 ps).

The per-copy IR drop of the orientation table rose with the slice's power:
VDD 9.15 mV at the R0 copies (``u_slice1``) and 8.95 mV at the MX copies
(``u_slice3``), where run ``top_route_8`` gave 8.48 and 8.30 mV.

.. image:: ../doc/images/ketou_tmu_final_top_route_8.png

The final top of this run, whose database is that of run ``top_route_8``
(the picture of ``make -f flow/top.mk final-picture-top`` is the same file).

7 Findings
==========

The slice's views are written from the SDC that keeps ``set_load 5.0`` on
the outputs. A view of the final slice at FF written once with it and once
without it, in a scratch copy, gives 6.8 to 7.5 ps more clock-to-output
(mean 7.0 ps over 120 output arcs) at the smallest load index with it. The
load is then counted again at the top through the table's index, so the
top reads the slice's output paths about 7 ps slow at FF, which is
optimistic for hold. Flat timing, which uses the slices' netlists and
parasitics, shows boundary hold of at least 40.5 ps at FF, so no path
misses. Writing the views without the load changes the top's inputs and is
left for after release.

The slice's normal and release draws leave four survivors. Three
(``hold_open`` stuck at 0 in the gates of tag entries 6 and 1 and of
payload line 4) change only a register that a legal input sequence loads
again before it is read. Two (bank 0's SRAM enabled while idle, mutant 11,
and the chroma quad's gate held open in the control draw of the previous
bench) change ``qd_y``, ``qd_cb`` or ``qd_cr`` only while their valid is
low, where the interface specification now states that they are
undefined.

8 Not run
=========

``make signoff`` at this run's commit did not complete in one go (section
1). The lock check was not applicable in the clone, which has no locked
limits beside it; in the working checkout ``signoff lock`` passes.
