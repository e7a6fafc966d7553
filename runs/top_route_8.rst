=====================================================================
Run top_route_8: the top's clock tree, routing and ECO reworked
=====================================================================

1 Setup
=======

The top was rebuilt from its clock tree on the placed database of run
``clean_rebuild_1`` (the same byte for byte as that of run
``top_route_7``), with the slice of run ``slice_route_5`` and its views,
in the working build folder. Synthesis, floorplan, scan and placement did
not run again: their scripts and inputs are unchanged. The slice's views
were written again to add their mean register arrival; the Liberty files
came out the same byte for byte. Thread counts as in the Makefile: the top
8, the top's whole run 8 checks at a time.

The run followed the findings below on run ``clean_rebuild_1``. Its four
ECO rounds took 3 h 39 min with two DRT-1231 retries, more than half of
``make signoff``.

2 Findings on run clean_rebuild_1
=================================

2.1 Hold buffers in the first ECO round
---------------------------------------

Round 1 added 730 hold buffers. The routed top held 735 hold endpoints
under the ECO's 10 ps margin, every one between +1.3 and +10 ps, because
the clock tree and global route repaired hold to 5 ps only. Grouped by the
unit at each end (a script timing ``routed.odb`` with ``routed.spef``,
not kept), they were mostly register-to-register paths inside two units:

=====================================  ===============
Launch and capture                     Endpoints at FF
=====================================  ===============
request queue to request queue         325
output FIFO to output FIFO             267
fill engine to fill engine             31
return crossbar to return crossbar     22
filters, lookup stage, APB ports       81
=====================================  ===============

These are short paths between neighbouring flip-flops, scan hops among
them, which the tree's local skew leaves near zero at FF. The port
registers, the header SRAMs and the slice pins were not the cause: the
boundary endpoints were all over 40 ps, and the SRAMs' clock joins a
register leaf.

2.2 Other work of round 1
-------------------------

Round 1 also mended a scan chain ending on a synchronizer stage, the tie
net ``_22127_`` (18 loads at 576 ps), ten clock pins at 106 ps on the
header SRAMs' leaf and a port register behind its own clock buffer, all
of which were present before routing, and 29 slew misses. Routing took
21 ps of setup at SS from the global-route estimate (+8.1 to -12.8 ps).
Each round repaired hold to 10 ps and ran again below 7 ps, so the few
picoseconds that each rerouting took back called for the next round.

2.3 The port hold miss in flat timing
-------------------------------------

Flat timing read the slices' registers ahead of the top's mean: 400.2 to
408.0 ps against 431.3 ps at SS, 243.3 to 253.0 ps against 261.4 ps at FF
(``scripts/flat_timing.sh``). The reference register chosen over all
registers was therefore 19.9 ps (SS) and 9.8 ps (FF) earlier than
sign-off's, and port hold at ``req_data`` failed against it. The cause
was the top's clock tree, which reached each slice's ``clk`` pin early by
the midpoint of the view's ``min_clock_tree_path`` and
``max_clock_tree_path`` (265.3 ps at SS). The mean clock arrival at the
slice's registers, which the slice's budgets count from, is 241.8 ps.

3 Changes
=========

Every change is in the scripts, so ``make signoff`` repeats it.

- The slice's view writer puts the mean register arrival beside each view
  (``tmu_slice_CORNER.arrival``), and the top's tree reaches each slice
  pin early by that figure. The register tree then needed fewer delay
  stages below its trunk: the top's mean arrival at SS fell from 422.6 to
  397.7 ps at the clock tree, and the slices' pins stayed where they were.
- Hold is repaired to 15 ps at the clock tree and at global route, each
  time keeping 10 ps of setup, and the global-route setup repair keeps
  30 ps instead of 8. The slew and capacitance repair at global route
  keeps 20% instead of 10%.
- The scan tail, tie fan-out, clock-pin slew and port-register moves of
  the ECO run before global route, on the placement estimate, from
  ``flow/top/repairs.tcl``, which the ECO shares.
- The ECO repairs to 10 ps of hold and 8 ps of setup as before but accepts
  a routed result over 3 ps and 5 ps, since sign-off read 1.5 to 3 ps more
  than the flow on run ``clean_rebuild_1``. Its hold repair keeps 10 ps of
  setup in every round, and is followed by a second slew and capacitance
  repair and by the delay-cell resizing on setup paths.
- Each ECO round writes the instances that it added, moved or resized.
  After its extraction, ``flow/top/eco_check.tcl`` (and
  ``flow/slice/eco_check.tcl`` for the slice) fails the build if the
  result holds a slew, capacitance or fanout violation, or a setup miss at
  SS or FF, on a changed cell or a net that one drives. Run on round 3 of
  run ``clean_rebuild_1`` with that round's changes, it fails on
  ``hold7515`` and ``hold7514`` (11 setup misses, -47.7 ps at
  ``entry_data[51]``). It passes on both slice rounds of run
  ``slice_route_5``, and it read the 29 slew misses of ``routed.odb`` and
  passed them as made by no round.
- The top has two ECO rounds instead of four.

A first attempt instead narrowed the top's ``clk`` port budgets by 25 ps
in the flow (the SS spread and 5 ps), to leave the ports hold and setup
slack against either reference. Hold at FF then stayed at -27.8 ps after
the global-route repair on ``l2_rd_data`` into ``u_fill_engine.fl_line``,
whose setup at SS (13.7 ps in sign-off of run ``clean_rebuild_1``) left
no room for the delay. On ``req_data`` the worst paths had +8.9 ps of
setup and +8.8 ps of hold at SS, so a delay that gave them 19.9 ps more
hold at SS would have cost them their setup. That attempt was stopped in detailed routing and the budgets left
as they are. A second attempt stopped with EST-0104 (inconsistent
parasitics) when the clock-pin repair swapped a master under the
global-route estimate; the repairs now run on the placement estimate and
refresh it after each database edit.

4 Clock tree and routing
========================

The stages compare with run ``clean_rebuild_1`` as below (the flow's own
reports, SS and FF, before sign-off's extraction).

===================  ==================  ==================  ================
Stage                Setup SS (ps)       Hold SS / FF (ps)   Top mean SS (ps)
===================  ==================  ==================  ================
clock tree, before   -49.3 / -46.5       -69.1 / -66.2,      422.6 / 397.5
                                         -58.2 / -56.7
clock tree           +10.3 / +7.9        +5.3 / +14.0,       422.6 / 397.7
                                         +5.0 / +14.1
global route         +8.1 / +28.0        +5.1 / +24.6,       443.5 / 418.0
                                         +1.7 / -2.5
detailed route       -12.8 / +12.2       +5.0 / +23.4,       430.0 / 404.2
                                         +1.3 / +7.8
===================  ==================  ==================  ================

The clock tree's hold repair added 3,181 hold buffers (99 before) and
global route's 7; the global-route repair stopped at -2.5 ps at FF on
``l2_rd_data`` into ``fl_line``, where it kept 10 ps of setup. The routed
top held 29,357 cells against 27,984, and 4,548.8 um2 of cells against
4,406.9 um2 (+3.2%). Routing took 2,362 s against 1,454 s, with the
machine shared with other work.

5 ECO
=====

Round 1 started from setup +12.2 ps, hold +7.8 ps and 21 slew misses, and
nothing else to repair:

::

    eco: eco1 starts from scan_tail 0 tie 0 port_clock 0 slew 21 cap 0 clock 0
         setup_ps 12.18 hold_ps 7.81 boundary 0

The misses lay on the same drivers as in run ``clean_rebuild_1``
(``_27951_/Y`` at 388.7 ps against 320 ps, ``_27227_/Y``, ``_27201_/Y``),
which the global-route estimate reads over 20% low. The round resized 34
cells, added one buffer and two hold buffers, and the slew repair after
the hold repair found nothing over its limit. It changed 39 cells, and
freed 356 cells and 705 nets. Its first attempt stopped on DRT-1231 at
``u_request_queue.g_entry[1].entry_data[29]`` after 1,507 s, the cell that
stopped round 2 of runs ``top_route_7`` and ``clean_rebuild_1`` too; the
second, with the cells within 10 um of it freed (1,867 cells, 2,551 nets),
passed in 1,977 s with 0 routing violations. Its result check passed:

::

    eco check: eco1 changed 39 instances
    eco check: eco1 pass

Round 2 started from setup +13.5 ps and hold +8.8 ps with nothing to
repair, wrote its input unchanged in 77 s, and its check passed. The finish
took 117 s.

6 Sign-off
==========

The top's whole run (``signoff run signoff/ketou_tmu.toml -j 8``, 901 s)
ended in ``SIGNOFF PASS ketou_tmu: 30 passed; not applicable: frozen,
antenna, rebuilt, faults``. The die-area goal is now judged (52,732 um2
against at most 52,800). The slice's whole run of record is that of run
``slice_route_5``, whose database and GDS this run did not change. A first
start of this run read a testbench that was being edited in the same
checkout and failed its design check (``bench/inside``); it was stopped,
and the run above read the committed bench.

==========================  ==========================  ==========================
Figure                      clean_rebuild_1             top_route_8
==========================  ==========================  ==========================
setup, func                 +8.9 ps SS, +199.2 ps FF    +14.9 ps SS, +205.9 ps FF
hold, func                  +8.8 ps SS, +7.2 ps FF      +23.2 ps SS, +9.6 ps FF
worst hold path at FF       ``req_data[13]`` into the   ``l2_rd_data[28]`` into
                            request queue               ``fl_line[28]``
port skew (clk, SS)         39.0 ps                     43.1 ps (limit 47.2)
clock-pin slew at TT        42.6 ps                     36.1 ps
IR drop                     VDD 1.35%, VSS 1.13%        VDD 1.35%, VSS 1.18%
power                       232.5 mW                    232.5 mW
cells, final                28,869                      29,360
cell area                   4,497.6 um2                 4,549.6 um2 (+1.2%)
SLVT share                  7.4%                        7.4%
mutants                     28 of 30, 19 of 20          28 of 30, 19 of 20
==========================  ==========================  ==========================

7 Project checks
================

On the final layout and the whole run's outputs, ``make four-state``,
``scan-shift`` (every chain, 0 mismatches), ``clock-tree``,
``flat-timing``, ``sensor-check`` and ``check-top`` passed, and ``make
handoff`` built the views and passed its check.

Flat timing passes both references in both modes at SS and FF. The two
references now lie within a picosecond of each other:

::

    FLAT func SS reference spread +0.9 ps
    FLAT func FF reference spread -0.5 ps
    FLAT func SS setup WNS 17.0 ps, hold WNS 23.2 ps   (flat reference)
    FLAT func FF setup WNS 180.7 ps, hold WNS 9.2 ps   (flat reference)

Boundary hold is at least 89.6 ps at SS and 40.5 ps at FF (R9: 25). The
copies read as below at their pins (worst of each pair, ps, sign-off's
reference), with the per-copy VDD drop of the top's IR run.

======  =====  ======  ======  ==========  ==========  =================
Copies  Mode   Corner  Setup   Hold        VDD drop    DRC and LVS
======  =====  ======  ======  ==========  ==========  =================
R0      func   SS      180.2   89.6        8.48 mV     pass (whole top)
R0      func   FF      461.5   40.5
MX      func   SS      148.3   107.6       8.30 mV     pass (whole top)
MX      func   FF      286.0   41.0
======  =====  ======  ======  ==========  ==========  =================

The table of slice budgets at each copy's pins lists, at SS and FF, output
hold budgets of 0 ps that the top does not give: the top registers that
capture ``fs_``, ``lr_`` and ``qd_`` need their data held 7 to 53 ps after
the copy's reference edge (``qd_cr[24]`` of ``u_slice2``, 53.3 ps at SS),
while flat hold through those pins is at least +115 ps at SS. The chain
tail ``u_slice3/scan_out[3]`` reaches its port 7.7 ps after the slice's
output budget at SS, with +180 ps of flat setup. Both are findings, not
misses: each level's sign-off times its own side of these paths.

The sensor check (``make sensor-check``) read CODE setup +603.4 ps and
hold +201.0 ps, CODE_VALID setup +486.3 ps and hold +226.1 ps, TRIM setup
+478.0 ps and hold +11.6 ps (worst of SS and FF), no cell and no M1 to M5
shape in the 4 um halo, and a ``VDD_SENSE`` drop of 0.237% against 2%,
with the rail joined to the sensor and its port alone.

``make clock-tree`` reads the top's registers at a mean insertion of
405.4 ps at SS (431.3 ps in run ``clean_rebuild_1``), from 354.3 to
513.4 ps. Its clock-pin slew at TT is 59.3 ps at the headers SRAM's clock
pin, which sign-off's check of register clock pins does not count; 60 ps
is the limit for a register.

7.1 Release bars
----------------

``signoff run --release`` was run on both levels, each with its own
``--out``. The slice's ended in ``SIGNOFF FAIL tmu_slice: 28 passed;
failed: mutants``: a release does not count the slice's own bench, an
extra bench, and the top bench catches 23 of 30 mutants over all modules
(the bar is 26) and 17 of 20 in control logic. The five more that the
slice's bench catches (``lr_seq``, ``qd_seq``, ``quad_valid`` and a credit
reset) change only slice outputs that the top does not read. The top's
ended in ``SIGNOFF FAIL ketou_tmu: 29 passed; failed: levels``, whose only
item reads the slice's release report. With the slice's own bench as the
slice's main bench, a trial in a scratch copy passed design, bench,
coverage and mutants (28 of 30, 18 of 20); that change moves the slice's
power workload and was not made.

8 Times
=======

From the clock tree to the finish the run took 106 min: clock tree 244 s,
routing 2,362 s, ECO round 1 3,484 s (two attempts), round 2 77 s, finish
117 s, with the extractions and checks of each round between. The top's
whole run took 901 s and the project's checks and views about 14 min. In
run ``clean_rebuild_1`` the same stages took 4 h 35 min, 3 h 39 min of it
in four ECO rounds with two DRT-1231 retries.

9 Still open
============

- ``make signoff`` from a clean checkout has not run on these changes; the
  slice's parts and the top's synthesis to placement are unchanged, so it
  should rebuild this layout, in about 3 h 30 min by the stage times above
  and those of run ``clean_rebuild_1``.
- DRT-1231 at ``u_request_queue.g_entry[1].entry_data[29]`` costs each such
  run one retry of about 25 minutes.
- The header SRAMs' clock pin is at 59.3 ps of slew at TT.
- The slices' output hold budgets and the tail of chain 3, as above.
