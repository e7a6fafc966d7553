===============================================================
Run top_route_7: top with a dense M7 grid over the slices
===============================================================

1 Setup
=======

The top of run ``top_route_6`` was built again from its grid stage with
commit ``2227f3f`` (``make -f flow/top.mk final-top final-picture-top``, 8
threads; synthesis, floorplan and scan as in run ``top_route_6``; the ECO
rounds and finish on the final views of run ``slice_route_5``). The commit
changes two things:

- Grid (``flow/top/pdn.tcl``): each slice has a grid of its own with
  twelve M7 straps in every 10.8 um, 0.9 um apart, where the core's grid
  had two. The core's two stay in place and run on into the spine; the
  ten others alternate between VDD and VSS. In run ``top_route_6`` the IR
  run took each slice's current in at the nodes of its M6 pins on a column
  at the slice's centre (sign-off's ``ir/VSS.current.csv``: the M6 pieces
  from x = 58.266 um run 4.6 um west and 6.2 um east to the nearest VSS
  strap on M7), and the worst drop of both nets stood there. The top routes
  no signal over a slice: no M7 wire of run ``top_route_6`` lay inside a
  slice's outline (its DEF, read by a short script).
- Boundary hold (``flow/top/corners.tcl``): the repair of hold into and out
  of the slices keeps 40 ps where it kept 30, since flat timing of run
  ``top_route_6`` read 21.4 ps where the views read 30.0 ps; an ECO round
  now counts those endpoints before it finds nothing to repair.

The ECO rounds read a list of three cells that the router had named in
DRT-1231 in run ``top_route_6`` (``eco.no_access``, left in the build
folder), so every round also freed the nets of the cells within 10 um of
them. Commit ``00c7bd8`` makes a new routing remove that list; a clean
rebuild would not read it.

2 Placement, clock tree and routing
===================================

Placement and the clock tree came out as in run ``top_route_6`` (the same
slack and skew to the tenth of a picosecond); only the boundary figures
moved, with the new margin. The route stage took 2,676 s and ended with 0
routing violations (after iterations: 8972, 1229, 756, 24, 0).

==================  ========  ========  =======  ===========  ============  =======
Stage               WNS       TNS       Hold     Slice in     Slice out     Skew
==================  ========  ========  =======  ===========  ============  =======
clock tree, SS      +10.3     0.0       +5.3     126.3        102.2         49.7
clock tree, FF      +194.7    0.0       +5.0     62.4         40.6          38.9
global route, SS    +8.1      0.0       +5.1     138.4        96.4          67.1
global route, FF    +196.0    0.0       +1.7     69.1         40.0          53.7
detailed route, SS  -12.8     -23.6     +5.0     122.8        109.4         61.6
detailed route, FF  +196.7    0.0       +1.3     59.7         45.6          54.2
==================  ========  ========  =======  ===========  ============  =======

(ps; hold is the worst of all endpoints, the slice columns are boundary
hold, skew at each corner.) The boundary hold repair found 3, 1 and 0
endpoints under 40 ps after the clock tree and 18, 4, 1 and 0 at global
route.

3 ECO rounds
============

Round 1 started from a chain ending on a synchronizer stage, the tie net
``_22127_`` (576 ps at a load), 29 slew misses, 10 clock pins over their
slew limit, setup -12.8 ps and hold +1.3 ps, and no boundary endpoint
under 40 ps. It moved ``ack_stage3`` behind ``sync_out``, gave the 18
loads of ``_22127_`` their own tie cells, gave the 10 clock pins buffers of
their own and then moved the port register ``l2_req_valid`` (59.4 ps after
the mean) to ``clknet_leaf_44_clk_regs``, and added 730 hold buffers. Its
first attempt stopped on DRT-1231 at the SI pin of
``u_apb_bridge_clk.core_error`` after 2,692 s; the second, with that
cell's neighbourhood freed too (9,349 cells, 11,698 nets rerouted), passed
in 3,068 s with 0 routing violations.

Round 2 started from setup +10.1 ps and hold +5.6 ps, with no slew,
capacitance, clock-pin, chain, tie, port-register or boundary work, and
added 88 hold buffers. Its first attempt stopped on DRT-1231 at the SI pin
of ``u_request_queue.g_entry[1].entry_data[29]`` after 2,447 s (4,767
cells, 6,396 nets); its second attempt (6,075 cells, 7,682 nets) passed in
2,824 s with 0 routing violations.

Round 3 started from setup -40.9 ps at SS and hold +7.1 ps, with nothing
else to repair: as in run ``top_route_6``, round 2's hold cells on the
``req_data`` inputs cost those paths their setup slack once routed. It
repaired the five setup endpoints (three cells given a faster Vt, one
resized), added 20 hold buffers under its 15 ps setup margin and rerouted
6,264 nets (5,107 cells) with 0 routing violations and no DRT-1231, in
2,346 s. Round 4 started from setup +11.0 ps and hold +8.2 ps with nothing
else to repair, and wrote its input unchanged in 108 s. The finish took
155 s. The final top holds 28,855 logic cells, 2,132 of them SLVT (7.4%).


4 Sign-off
==========

The whole run on the final layout (``signoff run signoff/ketou_tmu.toml -j
8 --record --out build/signoff/ketou_tmu``, 18 minutes, with the ir row
removed from ``signoff/pending`` before it started, leaving no row):

::

    PASS  slack        42 of 42 items passed, 90 s
    PASS  clocks       16 of 16 items passed, 428 s
    PASS  ir           3 of 3 items passed, 474 s
    PASS  drc          3 of 3 items passed, 1058 s
            note: 113059 markers lie in 19 rules that stock blocks break too, and are not judged
    SIGNOFF PASS ketou_tmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ==================================================
Figure                      Value
==========================  ==================================================
setup slack, func           +10.1 ps SS, +131.1 ps TT, +197.1 ps FF
                            (``l2_rd_valid`` to the tracker's read pointer)
hold slack, func            +10.2 ps SS, +11.5 ps TT, +8.2 ps FF
shift mode                  setup +213.5 ps SS, hold +8.2 ps FF
port skew (clk)             38.8 ps at SS (limit 47.2)
clock-pin slew at TT        42.3 ps (limit 60)
IR drop                     VDD 1.35% (at u_slice1), VSS 1.14%, VDD_SENSE 0.24%
power (workload)            232.5 mW
cell area, wire length      4,496.4 um2, 298,980 um
mutants                     93.3% (control 95.0%), the same survivors
==========================  ==================================================

.. image:: ../doc/images/ketou_tmu_final_top_route_7.png

The final top (``final.png``, written by ``make -f flow/top.mk
final-picture-top``).

Before that, the grid change was judged on the round-1 layout before the rest of the
run: sign-off's ir check alone (``signoff run COPY --only ir --out
DIR``, where COPY is ``signoff/ketou_tmu.toml`` with ``files.odb`` set to
``build/ketou_tmu/eco1.odb``; a configuration that was not committed):

::

    FAIL  ir           3 of 4 items passed, 267 s
            fail pending/*: nothing fails under the pending row ketou_tmu:ir: remove the row
    drop/VDD       pass  1.3462 % (at most 1.5), 8.48 mV at u_slice1 (177.498, 179.367)
    drop/VSS       pass  1.1356 % (at most 1.5), 7.15 mV at _27979_ (35.775, 100.44)
    drop/VDD_SENSE pass  0.23698 % (at most 1.5), 1.49 mV at u_sensor (115.832, 112)

VDD drops 1.35% (1.80% in run ``top_route_6``), still worst at a slice's
supply nodes, and VSS 1.14% (2.20%), now worst at a top cell in the
spine's west part. The check fails only on the pending row, which the
final layout's whole run is to decide.

The round-2 layout was judged the same way (``files.odb`` set to
``build/ketou_tmu/eco2.odb``; ``--only slack,clocks,electrical,ir``):

::

    PASS  electrical   13 of 13 items passed, 90 s
    FAIL  slack        41 of 42 items passed, 90 s
            fail setup/func/SS: -0.042486 ns (at least 0), req_data[90] to
                 u_request_queue.g_entry[11].entry_data[90]$_DFF_P_/D; 8 of 10966 endpoints miss,
                 by 0.2645 ns in all
    FAIL  ir           3 of 4 items passed, 231 s
            fail pending/*: nothing fails under the pending row ketou_tmu:ir: remove the row
    PASS  clocks       16 of 16 items passed, 267 s
    figures: period_ns=0.943 setup_slack_ns=-0.042486 hold_slack_ns=0.00586

Clocks (port skew among them) and electrical pass, hold is +5.9 ps at FF
and +10.9 ps at SS, IR reads VDD 1.35% and VSS 1.14% again, and setup
misses by 42.5 ps on the ``req_data`` inputs, which round 3 repairs. The
whole sign-off of the final layout has not been run yet.


.. image:: ../doc/images/ketou_tmu_eco2_top_route_7.png

The round-2 layout (``eco2.odb`` written out as DEF and drawn by
``scripts/layout_picture.py`` with the LEFs of ``make picture-top``): the
slices as their abstracts under the top's grid, the spine with the header
SRAMs at its west end and the sensor in its keep-out.

5 Project checks
================

Run after the sign-off on the final layout (``make flat-timing``, ``make
clock-tree``, ``make scan-shift``). Flat timing:

=============  =========  ========  ================================  ========
Mode, corner   Setup      Hold      Boundary hold (slice 0 to 3)      Result
=============  =========  ========  ================================  ========
func SS        +12.2      -7.7      84.5, 104.3, 95.4, 101.0          FAIL
func FF        +191.7     -1.5      35.5, 48.4, 27.6, 45.8            FAIL
shift SS       +213.5     +30.0     109.5, 169.6, 108.3, 135.8        PASS
shift FF       +585.0     +10.1     38.0, 78.1, 37.7, 55.5            PASS
=============  =========  ========  ================================  ========

Boundary hold now has at least 27.6 ps at FF (slice 2), over the 25 ps
margin (run ``top_route_6``: 21.4 ps out of slice 0). Func mode fails on
port hold alone: ``req_data[77]`` at SS and ``req_data[13]`` at FF into the
request queue, since flat timing takes the SDC's reference register from
the mean over all registers, the slices' included, as in runs
``top_route_2`` and ``top_route_6``; sign-off reads those paths at +10.2 ps
and +8.2 ps.

Clock tree (earliest to latest register arrival): top insertion 431.4 ps,
skew 157.9 ps at SS; 323.0 and 120.2 ps at TT; 261.5 and 98.5 ps at FF;
clock-pin slew 52.6 ps at TT (header SRAM clock). The slice's figures are
those of run ``slice_route_5``. The scan shift simulation passes every
chain of both levels with 0 mismatches (top: 9 chains, 2,447 to 2,452
flops in chains 0 to 7 and 62 in chain 8, 4,920 shift cycles).

Flat timing again, with each mode and corner also timed against the
reference registers that sign-off chose (``make flat-timing`` at the commit
that adds this paragraph; the register of each clock is read from the
sign-off run's effective SDC of that mode and corner):

=============  ======================================  =======  ======  ======
Mode, corner   Reference of ``clk``                    Setup    Hold    Result
=============  ======================================  =======  ======  ======
func SS, flat  ``u_slice2/u_tags.key[304]``            +12.2    -7.7    FAIL
func SS, s/o   ``u_lookup_stage.lk_key[88]``           +10.1    +10.2   PASS
func FF, flat  ``u_request_queue.g_entry[4]...[53]``   +191.7   -1.5    FAIL
func FF, s/o   ``u_fill_engine.to_start[3]``           +197.1   +8.2    PASS
shift SS, s/o  ``u_lookup_stage.lk_key[88]``           +213.5   +30.0   PASS
shift FF, s/o  ``u_fill_engine.to_start[3]``           +585.0   +10.1   PASS
=============  ======================================  =======  ======  ======

(flat: the register nearest the mean over the flat netlist; s/o: the one
that sign-off chose over the top's own registers. ``pclk``'s reference is
``u_apb_bridge_pclk.request_addr[0]`` in every session.) Against sign-off's
registers, flat timing gives sign-off's own worst setup and hold in func
mode at both corners, so the port hold miss comes from the reference
register alone. The boundary hold figures are unchanged but for slice 3
(94.5 ps at SS, 44.3 ps at FF): the reference moves only paths that start
or end at a port, so its worst path through slice 3's pins is one of
those (chain 0 leaves the top through slice 3 at ``scan_out[0]``).
The check still fails, since the flat-reference sessions stay in it. The
new sessions were seen to fail on two bad inputs, made in a scratch folder
and not kept: an effective SDC in which one ``clk`` budget names another
register (``FLAT FAIL ... names no single reference pin for clk``), and a
sign-off folder without its timing results (``FLAT FAIL missing
.../timing/func/FF/effective.sdc``).

6 Still to run
==============

Port hold in flat timing against the flat netlist's reference register
stays a listed miss. The rebuild from a clean checkout is run
``clean_rebuild_1``, whose ECO rounds no longer read the stale names.
