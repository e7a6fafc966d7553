==================================================================
Run clean_rebuild_4: make signoff in one go from a clean checkout
==================================================================

1 Setup
=======

``make signoff`` was run once, in one go, in a fresh clone of commit
``f6d3b9f`` in a folder of its own outside the working checkout, with an
empty ``build/`` on a newly set-up machine of the same kind (15 cores,
48 GiB). Thread counts are those of the Makefile: the slice 6, the top 8,
the slice's whole run 6 checks at a time and the top's 8. The design,
constraint, flow, bench and sign-off files of ``f6d3b9f`` are those of
``93cc4b7``; the three commits between them change only documents.

The command exited 0 after 14,951 s (4 h 9 min). It ran with no stop and
no resume: both levels from synthesis to GDS, both whole sign-off runs,
the project's checks and ``make handoff``.

Other work on the machine during the run, which lengthened the stages it
overlapped: a CI dry run (``.ci/run``, three lanes) from about minute 1 to
minute 14, beside the slice's routing; three single-corner OpenROAD
sessions of two threads at about minutes 171 to 175, beside the top's ECO
round 1; and one ``signoff run --only slack`` (4 cores, 127 s) at about
minutes 214 to 216, beside the top's whole run (section 7).

2 Reproduction
==============

Both whole runs ended with their record checks comparing every figure of
``runs/signoff.csv`` within its tolerance (slice 14 of 14, top 28 of 28),
and every figure that this run reports equals that of run
``clean_rebuild_2`` (whose databases were those of ``slice_route_5`` and
``top_route_8``): setup, hold, port skew, clock-pin slew, IR drop, power,
cells, area and wire length of both levels, the flat-timing, clock-tree,
sensor and orientation tables, and the hand-off check. The final top's
picture (``make -f flow/top.mk final-picture-top``) is the same file, byte
for byte, as the one committed from run ``top_route_8``. The final
databases' MD5 sums are ``a36db681790360817f6d88b44a0747b7`` (slice) and
``cd81c55c91f278b3470371f55cb6b154`` (top); those of the earlier runs were
not recorded, so the databases were not compared byte for byte this time.

3 Stage times
=============

Minutes from the start of ``make signoff``, from ``scripts/stage_times.py``
on the build (each stage's log from its creation to its last write), with
the retries' first attempts from the birth times of the files that they
wrote.

===========================================  ======  ======  =======
Stage                                        Start   End     Minutes
===========================================  ======  ======  =======
slice synthesis to clock tree                0.0     4.2     4.2
slice routing                                4.2     46.8    42.6
slice routed views (SS, TT, FF)              46.8    48.4    1.6
top synthesis to clock tree                  48.4    58.6    10.2
top routing                                  58.6    108.7   50.1
slice ECO round 1, with its check            49.6    84.0    34.4
slice ECO round 2, two attempts              84.0    133.6   49.6
slice finish and final views                 133.6   136.0   2.4
top ECO round 1, two attempts                136.0   209.1   73.1
slice whole run (beside the top's ECO)       136.0   146.2   10.2
top ECO round 2                              209.1   211.8   2.7
top finish                                   211.8   214.3   2.5
top whole run                                214.2   233.2   19.0
project checks and ``make handoff``          233.2   249.2   16.0
===========================================  ======  ======  =======

The critical path runs through the slice's routing (42.6 minutes), its
two ECO rounds (84.0 minutes with one DRT-1231 retry: the first attempt of
round 2 stopped after 23.6 minutes), its finish and final views, the top's
ECO round 1 (73.1 minutes: the first attempt stopped on DRT-1231 after
31.2 minutes, the second took 40.6), round 2 and the finish (5.2 minutes),
the top's whole run (19.0 minutes) and the project's checks with ``make
handoff`` (16.0 minutes). Every stage took longer than in run
``clean_rebuild_2`` (slice routing 42.6 against 30.1 minutes, the top's
round 1 73.1 against 58.4), on a new machine and with the work of section
1 beside it; the whole stays inside 5 hours.

Both retries were the known DRT-1231 stops on cells that the rounds did
not touch, the same as in run ``clean_rebuild_2``:
``u_decoder.u_pointer.line_high[29]`` in the slice's round 2 and
``u_request_queue.g_entry[1].entry_data[29]`` in the top's round 1.

4 Sign-off
==========

The slice's whole run:

::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       14 of 14 items passed, 0 s
    figures: synth_cells=19973 die_area_um2=9752.1 ... power_mw=56.715 period_ns=0.943
             setup_slack_ns=0.014347 hold_slack_ns=0.009208 ...
    SIGNOFF PASS tmu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's whole run:

::

    PASS  ir           3 of 3 items passed, 621 s
    PASS  mutants      2 of 2 items passed, 1087 s
    PASS  drc          3 of 3 items passed, 1137 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    figures: ... die_area_um2=52732 ... cell_area_um2=4549.6 wire_length_um=3.0144e+05
             power_mw=249.09 period_ns=0.943 setup_slack_ns=0.014942 hold_slack_ns=0.009562 ...
    SIGNOFF PASS ketou_tmu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in the clone, which has no locked limits
beside it; in the working checkout ``signoff lock`` passes (0 of 2 locked
files missing or changed).

==========================  ==============================================
Figure                      This run
==========================  ==============================================
slice setup, hold           +14.3 ps SS, +9.2 ps FF
slice IR drop               VDD 0.393%, VSS 0.376%
slice port skew, slew       21.4 ps SS, 44.0 ps at TT
slice power (SS)            56.72 mW, own bench run ``seed=1``
slice mutants               28 of 30 (one set aside), 18 of 20
top setup, hold             +14.9 ps SS, +9.6 ps FF
top port skew, clock slew   43.1 ps SS, 36.1 ps at TT
top IR drop                 VDD 1.452% at ``u_slice1``, VSS 1.188%,
                            ``VDD_SENSE`` 0.237%
top power (workload)        249.1 mW
top mutants                 28 of 30, 19 of 20
top die area, cell area     52,731.5 um2, 4,549.6 um2
==========================  ==============================================

5 Project checks and hand-off
=============================

Every project check that ``make signoff`` runs passed:

- floorplans: the slice at 56.0% utilization with 10.37 um SRAM channels;
  the top with the copies in R0 and MX, a 5.3 um channel, no cell in the
  sensor's halo, M1 to M5 blocked over it, ``VDD_SENSE`` joined to
  ``u_sensor`` alone, and 52,732 um2 of die;
- four-state reset: pass in all three orders;
- scan shift through every chain of both final netlists: slice 8 chains,
  954 shift cycles; top 9 chains, 4,920 shift cycles; 0 mismatches;
- clock tree: top insertion 405.4 ps and skew 159.1 ps at SS, clock-pin
  slew 59.3 ps at TT at the header SRAM; slice 292.8 ps and 116.4 ps;
- flat timing, both modes, SS and FF, against both reference registers:
  pass; func setup +17.0 ps SS, hold +9.2 ps FF; reference spread +0.9 ps
  SS and -0.5 ps FF; boundary hold at least 89.6 ps SS and 40.5 ps FF;
  the copies' table: R0 setup +180.2 ps SS, hold +40.5 ps FF; MX +146.2 ps
  and +41.0 ps; per-copy VDD drop R0 9.15 mV, MX 8.95 mV;
- sensor: CODE setup +603.4 ps SS, hold +201.0 ps FF; CODE_VALID
  +486.3 ps, +226.1 ps; TRIM +478.0 ps SS, hold +11.6 ps FF; 0 cells and 0
  M1 to M5 shapes in the halo; ``VDD_SENSE`` 0.237%;
- hand-off views: 25 files in ``build/handoff/MANIFEST.txt``; the timing
  model's check in its register wrapper passed at SS and FF, largest
  difference 1.4 ps over 40 rows (tolerance 3 ps).

The flat table of slice budgets lists the same misses as before: output
hold budgets of 0 ps that the top does not give (flat slack +115.3 ps or
more) and ``u_slice3``'s ``scan_out[3]`` 7.7 ps past its output budget at
SS (flat slack +180.0 ps).

6 Release runs
==============

``signoff run --release`` ran on this run's build twice at commit
``f6d3b9f``, the slice first and then the top at each place, with
``build/`` linking to this run's level folders:

- in a scratch clone, which has no locked limits beside it (lock not
  applicable): ``SIGNOFF PASS tmu_slice: 28 passed`` (mutants 28 of 30 with
  one set aside, 18 of 20; record 14 of 14) and ``SIGNOFF PASS ketou_tmu:
  29 passed`` (mutants 28 of 30, 19 of 20; levels reading the slice's
  release run; record 28 of 28);
- in the working checkout, where the lock check compares the locked
  limits: ``SIGNOFF PASS tmu_slice: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults`` (lock: 0 of 2 locked files missing or
  changed) and ``SIGNOFF PASS ketou_tmu: 30 passed; not applicable: frozen,
  antenna, rebuilt, faults`` (mutants 28 of 30, 19 of 20; levels reading
  the slice's release run beside it; record 28 of 28).

7 Probe: the slice's views without their output load
====================================================

The slice's views are written from its SDC, which keeps ``set_load 5.0``
on the outputs. In a scratch clone of ``f6d3b9f`` with that line moved
under the views' switch, the final slice's views were written again at SS,
TT and FF, one OpenROAD session a corner. At FF, the 120 output arcs' first
table entry fell by 6.8 to 7.5 ps (mean 7.0 ps), as measured before. With
those views in place of the release views, ``signoff run
signoff/ketou_tmu.toml --only slack`` on this run's final top passed 42 of
42 items with the same worst slack as the whole run: setup +14.9 ps at SS,
hold +9.6 ps at FF. An OpenSTA session on the same database, parasitics and
effective SDC at FF gave the worst hold through the slices' outputs as
62.1 ps with the release views and 55.5 ps without the load (the same
endpoint, ``u_return_crossbar.pixels_cb[26]``). The load thus makes the
top's own timing of the slices' outputs 6.6 ps optimistic at FF, inside a
margin of 55.5 ps; the views are still written with it, and the change is
left for after release.
