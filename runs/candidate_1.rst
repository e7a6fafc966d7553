=====================================================================
Run candidate_1: release 1.1's changes built from a clean checkout
=====================================================================

1 Setup
=======

``make signoff`` was started in a fresh clone of commit ``6bf111b`` with an
empty ``build/``, beside other work on the machine (OpenSTA and OpenROAD
sessions of two to four threads, a CI dry run from about minute 40 to 52,
and the ECO test of section 5 from about minute 68 to 110). During the
slice's routing, before any stage whose inputs differ, the clone was moved
forward to ``eba8cd0``, which adds the slew limit on the slice views'
inputs, the hand-off model pairs, the hand-off SDC and their checks. Before
the top's ECO started, its ``flow/top/eco.tcl`` was replaced by that of
``709cf75`` (the rerouting of cut nets); the slice's ECO, then running,
kept the earlier file. The run is therefore not a release build. It
stopped at minute 208.8, on the check of the top's ECO round 1. Round 1
was later run twice more in the same build, the second time with the ECO
script of commit ``a132f39``, and from there the build went on through
every remaining step of ``make signoff`` (section 8).

2 Stage times
=============

Minutes from the start, from ``scripts/stage_times.py`` on the build.

===========================================  ======  ======  =======
Stage                                        Start   End     Minutes
===========================================  ======  ======  =======
slice synthesis to clock tree                0.0     4.7     4.7
slice routing                                4.7     52.5    47.9
slice routed views, max and min              52.6    54.2    1.6
top synthesis to clock tree                  54.3    65.6    11.3
top routing                                  65.7    131.2   65.5
slice ECO round 1, with its check            55.3    94.0    38.7
slice ECO round 2, two attempts              94.0    159.9   65.9
slice finish and final views                 159.9   162.9   3.0
slice whole run (beside the top's ECO)       162.9   175.8   12.9
top ECO round 1, with its check              162.9   208.8   45.9
===========================================  ======  ======  =======

The slice's round 2 stopped on DRT-1231 after 31.7 minutes, at
``u_decoder.u_pointer.line_high[29]``, the cell named in run
``clean_rebuild_4``, and its retry passed. That round still ran the
slice's earlier ECO script. The top's round 1, with the rerouting of cut
nets (18 nets), routed without a stop where the release build's first
attempt had stopped at ``u_request_queue.g_entry[1].entry_data[29]``. The
top's routing took 65.5 minutes against 50.1 in run ``clean_rebuild_4``,
with the ECO test beside it.

3 Slice
=======

The slice closed with the new budgets. Its hold repair at the clock tree
inserted 3,137 hold buffers (3,120 in run ``clean_rebuild_4``), and the
data outputs meet their 60 ps minimum at FF with 5.6 ps to spare
(``qd_*``). Its whole run:

::

    PASS  record       14 of 14 items passed, 0 s
    figures: synth_cells=19973 die_area_um2=9752.1 ... power_mw=56.693 period_ns=0.943
             setup_slack_ns=0.005231 hold_slack_ns=0.005601 ...
    SIGNOFF PASS tmu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

=========================  ====================  ====================
Figure                     ``clean_rebuild_4``   This run
=========================  ====================  ====================
setup at SS                +14.3 ps              +5.2 ps
hold at FF                 +9.2 ps               +5.6 ps
VDD drop                   0.393%                0.393%
port skew at SS            21.4 ps               20.0 ps
clock-pin slew at TT       44.0 ps               53.0 ps
power at SS                56.72 mW              56.69 mW
cells in the final layout  25,088                25,005
=========================  ====================  ====================

The clock-pin slew at TT rose by 9.0 ps to 53.0 ps, inside the limit of 60
ps; its cause was not traced in this run. The slice's views passed their
new check (``scripts/check_slice_views.sh``) in func and shift mode at SS
and FF, with every port group within 0.8 ps of the routed slice (tolerance
2 ps). Every view gives its 382 input pins the slew limit of 320 ps. The
final slice is shown below.

.. image:: ../doc/images/tmu_slice_final_candidate_1.png

4 Top
=====

The top was routed with the slice's routed views and min views. After
routing, the flow's own timing read setup +9.8 ps at SS and hold +13.8 ps
at SS and +12.8 ps at FF (run ``clean_rebuild_4``: +12.2 ps, +23.4 ps and
+7.8 ps). The worst hold out of the slices at FF fell from 53.8 to 42.1 ps,
because the min views now give the slices' earliest outputs. Repair at
global placement found 335 slew violations, as before, and inserted 751
buffers in 344 nets (686 in 339).

ECO round 1 started from setup +7.6 ps and hold -1.3 ps. Its hold repair
inserted three buffers while keeping 10 ps of setup in the estimate, and
after routing the round's check stopped the build:

::

    eco check: eco1 changed 75 instances
    eco check: eco1 setup -1.7 ps at u_fill_engine.request_read$_SDFF_PN0_/D in SS, through hold8741 of this round

The buffer ``hold8741`` (HB3xp67) sits on the path from the input port
``l2_req_ready`` (515 ps of the period outside the unit) through two gates
to ``request_read``, whose hold from the port needed the delay at FF, so
that setup at SS and hold at FF share one short path. Round 1 was run again
in this build with the hold repair keeping 20 ps of setup in place of 10
(commit ``54d2d4a``): it inserted 26 hold buffers in place of 3, and its
check stopped again at the same endpoint through the same cell, now at
-6.9 ps. A larger estimate margin is therefore not the fix, and the change
was taken back. On that second attempt the path's routed setup read
-10.4 ps at SS in an OpenSTA session of the flow's corners, with 73.7 ps of
hold at FF; on the routed database before the ECO it had +130.7 ps of
setup and +16.2 ps of hold through the port. The ECO's shrink step after
hold repair, which gave a delay cell the next smaller size only on paths
under the 8 ps setup margin in the estimate, now does so on paths under
30 ps (commit ``3b53354``). A third attempt of round 1 with that change
made three delay cells smaller, but not ``hold8741``, and its check stopped
at the same endpoint through the same cell at -1.9 ps (72 instances
changed).

A copy of the round, stopped before detailed placement and printing the
endpoint at each step, showed why. Hold repair put an HB4xp67 there with
+38.9 ps of setup in its own view; the placement estimate after
``repair_design`` read -15.1 ps; the shrink swapped it for an HB3xp67 and
at once read +77.4 ps, so it stopped. Estimated again in the same session,
that HB3xp67 read +7.6 ps; in a new session on the routed round it read
-19.7 ps in the placement estimate, and an HB2xp67 in its place +70.9 ps
of setup and +30.4 ps of hold. The timer thus read the swap too kindly until the parasitics were
estimated again. Commit ``a132f39`` makes each pass of the shrink after
hold repair estimate first: the cell then went on to an HB2xp67 (+31.1 ps
setup, +48.2 ps hold in the estimate). The fourth attempt of round 1, with
that script, passed its check (71 instances changed); section 8 gives the
rest.

The top's whole run, flat timing, the sensor check, the slice pin table
and ``make handoff`` were not reached, so the top's views and its hand-off
have no figures from this run.

5 DRT-1231
==========

The pins that the router named have no access point only inside one router
window. Each is an M2 pin of an SDFHx1 flip-flop that no round touched,
crossed by a GCell line: ``line_high[29]/D`` at x 21.090 um in the slice
and ``entry_data[29]/SI`` at x 192.660 um in the top. The route stage cut
the pin's wire on that line, at the edge of a window, and the ECO keeps the
wires of untouched nets. A window of the ECO's router whose edge is the
same line picks the pin up from the cut end, keeps only the access points
inside itself, finds none and stops. Every such cut found lay on a window
edge of the router's first or second iteration.

The cause lies in the router. Before its detailed route the ECO now
reroutes every kept net with a wire end on a GCell line inside one of its
own cell pins. On release 1.0's round-1 database of the slice (13 nets
found, ``line_high[29]`` among them), the round-2 route with this change
alone ran to 0 violations with no DRT-1231 in 41.6 minutes at four threads,
where the release build's first attempt had stopped; that test ended on
writing its marker file into a folder that the test had not made. The top's
round 1 in this run (section 4) also routed without the stop. The retry
stays as a fallback.

6 Checks on release 1.0's layout
================================

The new checks were each run on the databases and sign-off runs of run
``clean_rebuild_4`` and seen failing on a bad input:

========================  ======================================  ========================================
Check                     Release 1.0's layout                    Bad input and result
========================  ======================================  ========================================
flat timing, budgets      pass with the new budgets, worst        the old budgets: 10 misses at func SS
                          margin +6.7 ps (``u_slice2`` ``qd_*``)  (``qd_*`` -53.3 ps, ``scan_out[3]``
                                                                  -5.6 ps), fail
slice views               views without the load, with min        release 1.0's views: fail (no min view;
                          views: pass, within 0.8 ps              output hold +11.9 to +26.4 ps)
hand-off models           pass within 1.4 ps (stand-in slice      release 1.0's models: output hold off
                          min views)                              by 4.6 to 180.7 ps, fail
hand-off SDC              every port within 0.0003 ps             runner-up reference pin: 886 port
                                                                  slacks off by 0.009 ps, fail
gate, exceptions          ``u_sensor/ALARM`` times 1 path, pass   ``-from u_sensor/TRIM[0]``: fail
sensor, ALARM             894.6 ps at SS, 917.5 ps at FF          effective SDC without the bound: fail
========================  ======================================  ========================================

The slice pin table (``scripts/slice_pin_slacks.sh``) on the same layout,
worst over the four copies in func mode, shows where the views and flat
timing part:

======  =========  ======  ==========  ======  =====  ==========
Corner  Group      Check   Sign-off    Views   Flat   Flat-views
======  =========  ======  ==========  ======  =====  ==========
SS      ``lk_*``   setup   416.5       416.5   325.6  -90.9
SS      ``fl_*``   setup   263.7       263.7   180.2  -83.5
SS      ``qd_*``   setup   287.1       300.8   299.3  -1.5
SS      ``qd_*``   hold    122.3       97.2    99.7   +2.5
FF      ``fl_*``   hold    46.9        46.9    40.5   -6.4
FF      ``qd_*``   hold    54.1        40.8    41.0   +0.2
======  =========  ======  ==========  ======  =====  ==========

The views column adds the load-free views and their min views. At the
outputs it agrees with flat within 5 ps, and sign-off's hold through the
outputs was 12 to 26 ps too good at SS. At the inputs flat reads up to
91 ps less setup: the views' input checks are single figures written with
ideal drive, where the top's nets reached the slice pins at up to 507 ps
of slew, and they escape the 5% derates. A probe that held the slew at the
first loads inside ``u_slice0`` to 5 ps cut the ``lk_*`` setup gap from
-63.6 to -4.9 ps with derates off.

7 Not done
==========

- A release build at one commit in one go: this run mixes commits
  (section 1) and is not one.
- TT is not checked by the view checks, as before.

8 Completion with the ECO of commit ``a132f39``
===============================================

The top's late stages ran in this build with six threads (the Makefile
gives eight), beside the first two hours of release 1.1's build, with the
steps that ``make signoff`` runs after the top's ECO:

=================================================  =======  ======
Step                                               Minutes  Result
=================================================  =======  ======
top ECO round 1 (fourth attempt), with its check   53.0     pass
top ECO round 2 (nothing to repair) and finish     6.0      pass
top whole run (``-j 6``)                           39.0     ``SIGNOFF PASS``
project checks                                     30.6     pass
``make handoff``                                   11.0     pass
=================================================  =======  ======

Round 1 routed without DRT-1231 and round 2 started from setup +12.6 ps
and hold +8.7 ps with nothing to repair. The top's whole run:

::

    PASS  record       28 of 28 items passed, 0 s
    figures: ... cell_area_um2=4590.7 wire_length_um=3.0239e+05 power_mw=249.2
             period_ns=0.943 setup_slack_ns=0.012625 hold_slack_ns=0.008748 ...
    SIGNOFF PASS ketou_tmu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Flat timing passed in both modes at SS and FF against both references with
no budget miss (reference spread +0.2 ps at SS, +2.0 ps at FF; worst
output-minimum margin +17.2 ps, ``u_slice0`` ``lr_*`` at FF), and so did
the four-state check, the scan shift through every chain, the clock-tree
report, the sensor check, the slice view check, the slice pin table and
``make handoff`` with its model and SDC checks. The clock-pin slew at TT
read 53.0 ps in the slice and 50.5 ps at the top's registers (36.1 ps in
run ``clean_rebuild_4``); the top's VDD drop read 1.452% at
``u_slice1``. The release build's figures are in its own record.
