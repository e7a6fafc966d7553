======================================================
Run top_reset_1: both levels rebuilt for the reset fix
======================================================

1 Setup
=======

The top's RTL changed for the reset fix (record ``reset_faults``), so both
levels were rebuilt from synthesis to GDS in an empty build folder of this
checkout, with ``make signoff``'s stages in three parts. The layout's
sources are those of commit ``46c7ed1``. The slice's design and flow are
release 1.2's.

============================================  ==============  =======
Part                                          Time (UTC)      Minutes
============================================  ==============  =======
slice synthesis to routing and routed views   19:43 to 20:58  75
top synthesis to clock tree                   20:58 to 21:14  16
top routing                                   21:14 to 23:04  110
slice ECO rounds 1 and 2, finish, views       20:58 to 23:16  138
top ECO rounds and finish                     23:16 to 23:26  10
slice whole run                               23:16 to 23:33  17
top whole run (second start)                  23:39 to 00:14  35
project checks and ``make handoff``           00:14 to 01:10  56
top whole run with ``--record``               00:10 to 00:51  41
============================================  ==============  =======

The machine ran bench, mutant and CI runs beside the layout, so the
routing stages took about 2.5 times as long as in run ``clean_rebuild_7``.

The first start of the top's whole run was stopped by hand five minutes in,
after its crossings check failed::

    FAIL  crossings    8 of 10 items passed, 100 s
        fail unlisted/func: 2 crossings with no [[crossing]] entry:
        u_apb_reset.port_rst_n (pclk) to u_apb_bridge_clk.u_apb_reset_sync.stage1 (clk),
        u_core_reset.port_rst_n (clk) to u_apb_bridge_pclk.u_core_reset_sync.stage1 (pclk).

Synthesis now names each synchronizer's last stage after the output that it
drives (``port_rst_n``), so the sign-off configuration's entry for the
bridge's reset crossings matched nothing. Commit ``6eea683`` names the new
registers, and the whole run was started again on the same build.

2 Sign-off
==========

The slice's whole run::

    figures: synth_cells=14831 die_area_um2=8948.9 core_area_um2=8540.7 cell_area_um2=2956.1
             wire_length_um=1.231e+05 power_mw=55.375 period_ns=0.943 setup_slack_ns=0.022639
             hold_slack_ns=0.002761 timed_endpoints=16720 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS tmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's whole run (second start)::

    FAIL  gatesim      24 of 25 items passed, 1051 s
        fail pending/final/test=invalidate,seed=7: nothing fails under the pending row
        ketou_tmu:gatesim:final/test=invalidate,seed=7: remove the row
    FAIL  record       27 of 28 items passed, 0 s
        fail excepted_endpoints: 1654, recorded as 1650 (within 0.02)
    figures: synth_cells=21408 die_area_um2=48831 core_area_um2=47904 cell_area_um2=4171.3
             wire_length_um=2.8408e+05 power_mw=243.3 period_ns=0.943 setup_slack_ns=0.019683
             hold_slack_ns=0.007601 timed_endpoints=20234 exceptions=24 excepted_endpoints=1654
    SIGNOFF FAIL ketou_tmu (not signed off): 28 passed; failed: gatesim, record

Every gate-level run passed, both netlists and every start, the final
netlist's ``test=invalidate,seed=7`` among them. The two failed items are
bookkeeping: commit ``3f39cc6`` removes the pending row, and the exceptions
now cover four more endpoints over all modes and corners (the bridge's
two ``status_sampled`` bits under both ``presetn`` exceptions of shift
mode, record ``exception_endpoints``).

A second whole run on the same build, with ``--record`` after the pending
row was removed, gave the same figures and renewed the top's rows of
``runs/signoff.csv``::

    SIGNOFF PASS ketou_tmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

3 SLVT share
============

``scripts/check_slvt.tcl`` counts every instance that is neither a macro
nor a tap, fill or decap cell, by the threshold voltage in its master's
name, and fails on a master of no kit library. On an all-SLVT copy of the
slice's power-grid database (``tests/slvt/bad_input.sh``) it failed::

    bad        all_slvt.odb                                    14831        0        0    14831    100.0
    FAIL bad: SLVT share 100.0% is over the limit of 32%
    PASS the SLVT check failed on the all-SLVT database

On this run's databases:

========================  ======  ======  ======  ======  =======
Database                  Cells   LVT     RVT     SLVT    SLVT %
========================  ======  ======  ======  ======  =======
top, synthesis            21,408  4,771   11,857  4,780   22.3
top, placed               23,018  7,481   11,778  3,759   16.3
slice, placed             15,079  5,063   8,604   1,412   9.4
slice, final              20,633  6,022   13,100  1,511   7.3
top, final                27,775  8,482   15,182  4,111   14.8
========================  ======  ======  ======  ======  =======

The top's SLVT cells come from synthesis, which maps 22.3% of the netlist
to SLVT; placement's repair swaps part of them back. Why synthesis chooses
more SLVT cells than in release 1.1 (7.3% at the end) was not traced.

4 Project checks and hand-off views
===================================

The project's checks ran one after another on the final databases and the
second start of the top's whole run, and every one exited 0:

===========================  ==============================================================
Check                        Result
===========================  ==============================================================
floorplan, slice and top     pass; SLVT share 9.4% and 16.3% placed
four-state                   pass, all three reset orders
filter compare, proof        pass; pass (20 of 20 steps)
scan shift                   every chain of both final netlists, 0 mismatches; chain 8 has
                             64 flip-flops (62 at release 1.2)
SLVT share, final            slice 7.3%, top 14.8%
clock tree                   clock-pin slew at TT: slice 39.2 ps, top 38.7 ps; top
                             insertion mean 387.0 ps at SS
flat timing                  setup +18.9 ps at SS, hold +5.6 ps at FF over the unit; R0
                             copies +173.8 ps and +52.6 ps at their pins, MX +187.2 ps and
                             +55.6 ps; tightest slice budget margin +16.1 ps (``scan_*``
                             output minimum at ``u_slice3``, func FF)
sensor                       pass; TRIM hold +15.5 ps at FF is the smallest margin
slice views, pin slacks      pass within 0.9 ps; flat input setup 16.9 to 65.5 ps below
                             the views
spare tables                 slice 285 cells, 20.3 um; top 270 cells, 23.6 um
``make handoff``             pass; models within 1.4 ps of the routed top (``smp_*`` output
                             hold, func SS), SDC within 0.0001 ps, 39 files in the manifest
===========================  ==============================================================

The top's registers on port paths lie within 45.5 ps of the mean at SS,
against sign-off's limit of 47.2 ps, and the worst port hold at FF is
+7.6 ps (``req_data[19]``).

5 Before and after
==================

=====================================  =================  ===============
Figure                                 clean_rebuild_7    top_reset_1
=====================================  =================  ===============
top cells at synthesis                 21,336             21,408
top cells placed, final                22,769; 27,446     23,018; 27,775
top cell area, final                   4,139.3 um2        4,171.3 um2
top setup at SS, hold at FF            +22.6 ps, +10.7    +19.7 ps, +7.6
top IR drop VDD, VSS, VDD_SENSE        1.483, 1.312,      1.483, 1.291,
                                       0.233%             0.233%
top power at SS                        243.1 mW           243.3 mW
top clock-pin slew at TT (sign-off)    .                  38.7 ps
slice setup at SS, hold at FF          +13.4 ps, +5.2     +22.6 ps, +2.8
slice cells final, cell area           20,615; 2,954.8    20,633; 2,956.1
gate-level runs of the top             21 of 22           24 of 24
=====================================  =================  ===============

The slice's hold fell by 2.4 ps on a rebuild of the same sources, as its
ECO rounds do not repeat exactly across builds. Not run here: ``make
signoff`` in one go from a clean checkout, and the release bars.
