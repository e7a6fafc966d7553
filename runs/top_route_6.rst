=================================================================
Run top_route_6: top on the grid that clears the slices' pin edge
=================================================================

1 Setup
=======

The top of run ``top_route_5`` was built again from its grid stage with
commit ``b5e62f9``, whose only change is the top grid: the core's M5 and M6
straps keep 1 um from each slice's pin edge (``make -f flow/top.mk
route-top``, 8 threads; synthesis and floorplan as in run ``top_route_5``).
Placement and the clock tree came out the same as in that run (the same
slack figures to the tenth of a picosecond), so the run compares the two
grids alone. Its ECO rounds and finish (``make -f flow/top.mk final-top
final-picture-top``) read the final views of run ``slice_route_5``: round 1
at commit ``b5e62f9``, round 2 at ``d155cfe``, rounds 3 and 4 and the finish
at ``cd0e1d8`` (the ECO script's changes between them are given below). A
rebuild from a clean checkout runs all four rounds with the latest script.
Commit ``cd0e1d8`` also changed ``flow/top/corners.tcl``, which the clock
tree and routing stages read: ``repair_hold`` passes ``-setup_margin`` to
repair_timing, 0 unless a caller names one, which is repair_timing's own
default, so those stages' commands are the same; they were not run again.

2 Result so far
===============

Detailed routing converged: the violation count after each iteration was
8751, 1248, 771, 17, 2, 2 and 0 (run ``top_route_5``: 9059, 1239, 840,
100, 90 and then between 71 and 99 until it was stopped). The route stage
took 2,796 s, against 2 h 56 min for the stalled one, with 0 routing and 0
antenna violations.

The following table gives the flow's figures (ps; hold is the worst of all
endpoints, the slice columns are boundary hold, skew at each corner).

==================  ========  ========  =======  ===========  ============  =======
Stage               WNS       TNS       Hold     Slice in     Slice out     Skew
==================  ========  ========  =======  ===========  ============  =======
clock tree, SS      +10.3     0.0       +5.3     126.3        97.9          49.7
clock tree, FF      +194.7    0.0       +5.0     62.4         33.6          38.9
global route, SS    +9.5      0.0       +1.1     139.0        92.9          69.5
global route, FF    +182.8    0.0       -1.0     69.4         34.9          57.5
detailed route, SS  +4.2      0.0       -4.9     126.9        84.6          64.5
detailed route, FF  +188.9    0.0       -1.1     61.9         31.4          56.6
==================  ========  ========  =======  ===========  ============  =======

The routed top holds 27,975 logic cells, 2,127 of them SLVT (7.6%). The
hold misses of -4.9 ps at SS and -1.1 ps at FF are left for the ECO rounds,
as in every earlier run.

.. image:: ../doc/images/ketou_tmu_routed_top_route_6.png

The routed top (``routed.odb`` written out as DEF and drawn by
``scripts/layout_picture.py``): the four slices, the spine with the header
SRAMs at its west end and the sensor in its keep-out.

ECO round 1 passed in 2,512 s without a DRT-1231 retry: 731 hold buffers,
10 clock pins given buffers of their own, and 0 routing violations after
the reroute of 10,018 nets. ECO round 2 started from 20 slew misses, no
clock pin over its limit, hold +5.5 ps and setup -115.9 ps at SS on the
extraction of round 1, before its repair. The -115.9 ps path ran from
``req_data[72]`` through an HB4 hold cell of round 1 that drove 14 entries
(481 ps of slew); repair_design buffered it, and the round's setup repair
then started from +6.9 ps.

3 ECO round 2 and DRT-1231
==========================

Round 2 stopped on DRT-1231 (a pin without an access point) in each of its
three attempts at commit ``b5e62f9``, each time in the router's second
optimization iteration and on a pin that no change touched:
``u_request_queue.g_entry[13].entry_data[69]`` (SE), then
``u_fill_engine.fl_line[163]`` (D), then ``fl_line[160]`` (D). Freeing the
named cell's nets only moved the error to a neighbour. Commit ``d155cfe``
frees the nets of every cell within 10 um of a named cell, and a round's
third attempt frees every signal net. Round 2 then passed at its first
attempt with the three names (2,504 s; 91 hold buffers, 2 slew buffers,
3,585 cells freed, 5,291 nets rerouted, 0 routing violations). Its
database is ``eco2.odb`` (it was written as ``eco.odb``; the round's name
enters only the names of clock buffers, of which it added none). The
finish took 128 s.

4 Sign-off of the round-2 layout
================================

``signoff run signoff/ketou_tmu.toml -j 8 --record`` on that layout (the
final database, GDS and netlist of rounds 1 and 2 and the finish) took
about 24 minutes:

::

    FAIL  structure    fail pending/*: nothing fails under the pending row ketou_tmu:structure: remove the row
    FAIL  equiv        fail pending/*: nothing fails under the pending row ketou_tmu:equiv: remove the row
    OPEN  crossings    synchroniser/u_apb_bridge_pclk.request_toggle: ... stage 2 of 3
                       (u_apb_bridge_pclk.u_ack_sync.sync_out) must feed one flip-flop of its own
                       clock and nothing else, and feeds scan_out[8], u_apb_bridge_pclk.ack_stage3
    OPEN  electrical   slew/func/SS: 5 pins over; worst _41514_/A 0.3878 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.007313 ns (at least 0), req_data[91] to
                       u_request_queue.g_entry[3].entry_data[91]$_DFF_P_/D; 3 of 10966 endpoints miss
    OPEN  clocks       port_skew/func/SS/clk: 0.062288 ns (at most 0.04715),
                       u_fill_engine.l2_req_valid$_SDFF_PN0_/CLK at 0.4953, mean 0.433; 1 of 2562
    FAIL  sdc          fail pending/*: nothing fails under the pending row ketou_tmu:sdc: remove the row
    FAIL  rtl          fail pending/*: nothing fails under the pending row ketou_tmu:rtl: remove the row
    OPEN  ir           drop/VDD: 1.7976 % (at most 1.5), 11.3 mV at u_slice2 (58.266, 44.193)
                       drop/VSS: 2.2024 % (at most 1.5), 13.9 mV at u_slice1 (177.498, 178.983)
    PASS  drc          3 of 3 items passed, 1158 s
    FAIL  levels       fail pending/*: nothing fails under the pending row ketou_tmu:levels: remove the row
    SIGNOFF FAIL ketou_tmu (not signed off): 19 passed; failed: equiv, rtl, structure, sdc, levels;
    open: crossings, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Equivalence, the RTL comparison, structure, the SDC and levels pass on
this layout: they fail only because their pending rows, written for run
``top_route_2``, still stood, and the rows are now removed. Lock,
placement, size, design, grid, parasitics, corners, constrained,
exceptions, coverage, macros, LVS, power, routing, bench, gate-level
simulation, mutants, DRC and goals pass. Of the 10 misses of run
``top_route_2``, five remain, four of them with new causes:

- crossings: the stitch ended chain 8 on stage 2 of the pclk side's
  acknowledge synchronizer (it had kept chains off first stages only).
- electrical: the tie net ``_22127_`` (one TIELO for a write data bit of
  the tag SRAM and, through five buffers, the slices' ``fl_start_bit``)
  reaches its buffers at 388 ps of slew at every corner; the flow's slew
  repair does not treat tie nets.
- slack: three ``req_data`` inputs miss by up to 7.3 ps through two HB4
  hold cells that round 2 added; the round's estimate had left them
  +9.6 ps, and routing cost 15 ps.
- clocks: ``u_fill_engine.l2_req_valid``, which drives the port
  ``l2_req_valid``, got a clock buffer of its own in round 1 for its
  clock-pin slew and so comes 62 ps after the mean.
- ir: VDD drops 1.80% and VSS 2.20% (against 7.79% in run ``top_route_2``),
  worst at the four slices' supply nodes, where each slice's 52.6 mW
  enters the top grid. The top's own cells drop at most 1.10% and 1.19%
  (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``). Those files list one
  node for each slice, at the slice's centre (58.266, 44.193 for
  ``u_slice2``) on one of its M6 pin straps, and ``ir/VDD.current.csv``
  shows the current leaving that node along the strap and its vias: the
  IR run takes each slice's current in at one point, so the worst drop
  includes the spread from it. The M7 straps run at a 10.8 um pitch; no
  grid change has been tried.

The following table gives sign-off's main figures for this layout.

==========================  ==================================================
Figure                      Value
==========================  ==================================================
die                         235.9 x 223.6 um (52,732 um2)
placed cells                28,817 (top's own, with the ECO cells)
cell area, utilization      4,494 um2, 85.9%
wire length                 299,223 um, 315,555 vias, 0 router violations
power (workload)            232.5 mW (220.6 mW in macros and slices)
setup slack, func           -7.3 ps SS, +130.0 ps TT, +190.2 ps FF
hold slack, func            +13.0 ps SS, +12.1 ps TT, +8.0 ps FF
shift mode                  setup +209.6 ps SS, hold +8.0 ps FF
clock skew, port skew       92.0 ps, 62.3 ps at SS
clock-pin slew at TT        31.6 ps (limit 60)
IR drop                     VDD 1.80%, VSS 2.20%, VDD_SENSE 0.24%
DRC                         0 (78,099 stock markers not judged)
mutants                     93.3% (control 95.0%)
==========================  ==================================================

The three surviving mutants that sign-off names (the luma lane zeroing past
the last column, slice 1's chroma register file read with no chroma plane,
and the header-wait qualifier of the header-cache write) are among those
that record ``mutants_1`` lists as changing no output under any legal
input.

.. image:: ../doc/images/ketou_tmu_final_top_route_6_round2.png

The final top of the round-2 layout (``final.png``, written by ``make -f
flow/top.mk final-picture-top``): the slices as their abstracts, the spine
between them with the header SRAMs at its west end and the sensor in its
keep-out.

5 Project checks on the round-2 layout
======================================

Flat timing (``scripts/flat_timing.sh``, on this run's sign-off netlists and
parasitics and those of run ``slice_route_5``):

=============  =========  ========  ================================  ========
Mode, corner   Setup      Hold      Boundary hold (slice 0 to 3)      Result
=============  =========  ========  ================================  ========
func SS        +12.5      -6.2      67.9, 94.9, 81.1, 110.4           FAIL
func FF        +178.7     +0.4      21.6, 39.6, 26.8, 44.6            FAIL
shift SS       +209.6     +27.0     93.9, 163.6, 105.9, 123.4         PASS
shift FF       +584.5     +9.7      31.6, 72.7, 36.6, 46.2            PASS
=============  =========  ========  ================================  ========

- The func SS hold miss (-6.2 ps, ``req_data[69]`` into three request queue
  entries) is port hold: flat timing takes the SDC's reference register
  from the mean over all registers, the slices' included, 382.3 ps at SS
  against sign-off's 433.0 ps, as in run ``top_route_2``.
- Boundary hold out of slice 0 is 21.6 ps at FF, under the 25 ps margin
  (``u_slice0/u_chroma_quad.quad[26]`` to ``u_return_crossbar.pixels_cb[26]``,
  behind one boundary hold cell). The ECO's boundary repair gives 30 ps on
  the slice's views; flat timing reads 8 ps less. Slice 2's copy of the
  same path has 26.8 ps.
- Shift mode now passes: the reset inputs counted from the clock edge took
  shift setup from -89.2 ps (run ``top_route_2``) to +209.6 ps.

Clock tree figures (``make clock-tree``; earliest to latest register
arrival, so wider than sign-off's skew):

==========  ======  ===========  ========  ==========================
Level       Corner  Insertion    Skew      Clock-pin slew
==========  ======  ===========  ========  ==========================
tmu_slice   SS      292.8 ps     116.4 ps  53.8 ps
tmu_slice   TT      214.5 ps     84.5 ps   44.0 ps
tmu_slice   FF      170.3 ps     73.4 ps   43.0 ps
ketou_tmu   SS      433.0 ps     157.3 ps  66.2 ps (header SRAM clk)
ketou_tmu   TT      324.3 ps     120.0 ps  51.5 ps
ketou_tmu   FF      262.6 ps     98.4 ps   44.4 ps
==========  ======  ===========  ========  ==========================

The scan shift simulation (``scripts/scan_shift.sh``, on the final netlists
of this layout and of run ``slice_route_5``) traced and shifted every
chain with 0 mismatches: the slice's 8 chains of 468 or 469 flops, and the
top's 9 chains, 2,447 to 2,452 flops in chains 0 to 7 (through the four
slices) and 62 pclk flops in chain 8 (4,920 shift cycles).

6 Fixes for the next layout
===========================

Commit ``cd0e1d8`` adds to the ECO, in every round: a chain that ends on a
synchronizer stage takes the one flop that the stage feeds behind it
(``ack_stage3`` behind ``sync_out``); each load of a tie net with a load
over 250 ps gets a tie cell of its own; a port register more than 30 ps
after the mean clock arrival and behind its own clock buffer moves to the
nearest register leaf within 20 um whose buffer output is within 20 ps of
the mean. The hold repair of rounds 3 and 4 keeps 15 ps of setup slack.
On the round-2 layout, a scratch session of these steps moved
``ack_stage3`` behind ``sync_out`` (the chain then ends on ``ack_stage3``),
gave the 18 loads of ``_22127_`` (394.5 ps) their own tie cells, and moved
``l2_req_valid`` to ``clknet_leaf_44_clk_regs`` (432.3 ps against a mean of
433.0 ps). Boundary hold and IR are not addressed by it.

A first round 3, started on an earlier form of these fixes, ran to its
end but did not write its database: ``eco.tcl`` was edited while the
session ran, and OpenROAD reads its script as it goes, so the session read
the new text at the old offset and stopped (``invalid command name
"moved"``) after the router had finished. Scripts are no longer edited
while a run uses them.

7 ECO rounds 3 and 4 at commit cd0e1d8
======================================

``make -f flow/top.mk final-top final-picture-top`` ran rounds 3 and 4 and
the finish on ``eco2.odb`` and its extraction (``eco2.spef``, from the new
rule of ``flow/top.mk``). Round 3 (2,336 s) started from the three netlist
fixes above, 5 slew misses, setup -5.3 ps and hold +8.0 ps in the flow's
timing. It moved ``ack_stage3`` behind ``sync_out``, gave the 18 loads of
``_22127_`` their own tie cells, moved ``l2_req_valid`` to
``clknet_leaf_44_clk_regs``, swapped one cell's Vt for setup and added 42
hold buffers; 2,654 cells were freed, 3,861 nets rerouted, with 0 routing
violations and no DRT-1231. Round 4 found nothing to repair (setup +9.9 ps,
hold +8.6 ps, no slew, capacitance or clock-pin miss, no chain, tie or port
register to fix) and wrote its input unchanged in 115 s. The finish took
129 s. The final top holds 28,877 logic cells, 2,143 of them SLVT (7.4%).

8 Sign-off of the final layout
==============================

The whole run on the final layout (``signoff run signoff/ketou_tmu.toml -j
8 --record``, about 20 minutes) passed 24 checks. Crossings, electrical,
slack and clocks passed and failed only on their pending rows, which were
then removed; IR stays open:

::

    FAIL  crossings    fail pending/*: nothing fails under the pending row ketou_tmu:crossings: remove the row
    FAIL  electrical   fail pending/*: nothing fails under the pending row ketou_tmu:electrical: remove the row
    FAIL  slack        fail pending/*: nothing fails under the pending row ketou_tmu:slack: remove the row
    FAIL  clocks       fail pending/*: nothing fails under the pending row ketou_tmu:clocks: remove the row
    OPEN  ir           drop/VDD: 1.7976 % (at most 1.5), 11.3 mV at u_slice2 (58.266, 44.193)
                       drop/VSS: 2.2024 % (at most 1.5), 13.9 mV at u_slice1 (177.498, 178.983)
    PASS  drc          3 of 3 items passed, 1135 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL ketou_tmu (not signed off): 24 passed; failed: crossings, slack, clocks,
    electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The same run again with those rows removed, the one that ``runs/signoff.csv``
records:

::

    OPEN  ir           1 of 3 items passed, 575 s
            fail drop/VDD: 1.7976 % (at most 1.5), 11.3 mV at u_slice2 (58.266, 44.193)
            fail drop/VSS: 2.2024 % (at most 1.5), 13.9 mV at u_slice1 (177.498, 178.983)
    SIGNOFF OPEN ketou_tmu (not signed off): 28 passed; open: ir; not applicable: frozen,
    antenna, rebuilt, faults, record

The following table gives sign-off's main figures for the final layout.

==========================  ==================================================
Figure                      Value
==========================  ==================================================
die                         235.9 x 223.6 um (52,732 um2)
placed cells                28,877 (top's own, with the ECO cells)
cell area, utilization      4,500 um2, 85.9%
wire length                 298,949 um, 316,156 vias, 0 router violations
power (workload)            232.5 mW (220.6 mW in macros and slices)
setup slack, func           +8.2 ps SS, +129.6 ps TT, +190.5 ps FF
hold slack, func            +10.1 ps SS, +11.7 ps TT, +8.6 ps FF
shift mode                  setup +208.5 ps SS, hold +8.6 ps FF
clock skew, port skew       88.6 ps, 42.4 ps at SS (limit 47.2)
clock-pin slew at TT        31.5 ps (limit 60)
IR drop                     VDD 1.80%, VSS 2.20%; the top's own cells 1.10%
                            and 1.20%
DRC                         0 (78,244 stock markers not judged)
mutants                     93.3% (control 95.0%), the same three survivors
==========================  ==================================================

.. image:: ../doc/images/ketou_tmu_final_top_route_6.png

The final top after round 4 (``final.png``).

9 Project checks on the final layout
====================================

Flat timing (``scripts/flat_timing.sh`` on this layout's sign-off netlists
and parasitics and those of run ``slice_route_5``):

=============  =========  ========  ================================  ========
Mode, corner   Setup      Hold      Boundary hold (slice 0 to 3)      Result
=============  =========  ========  ================================  ========
func SS        +13.5      -9.3      67.3, 94.8, 80.8, 110.4           FAIL
func FF        +178.6     -0.5      21.4, 39.7, 26.8, 44.2            FAIL
shift SS       +208.5     +25.5     93.6, 164.2, 105.9, 123.5         PASS
shift FF       +584.0     +8.6      31.4, 73.2, 36.8, 46.5            PASS
=============  =========  ========  ================================  ========

Both func hold misses are port hold on ``req_data`` inputs into the request
queue (``req_data[69]`` at both corners, ``req_data[77]`` at SS), read
against flat timing's reference register, whose clock arrival is the mean
over all registers, the slices' included: 235.1 ps at FF against
sign-off's 262.6 ps. Boundary hold out of slice 0 stays at 21.4 ps at FF,
under the 25 ps margin, as on the round-2 layout.

Clock tree figures (``make clock-tree``): the top's insertion is 433.1 ps
at SS (skew 153.8 ps, earliest to latest), 324.3 ps at TT (116.5 ps) and
262.6 ps at FF (95.8 ps); its worst clock-pin slew is 50.1 ps at TT, at
the header SRAM's clock pin. The slice's figures are those of section 5.

The scan shift simulation (``make scan-shift``) on the final netlists
passes with 0 mismatches in every chain of both levels; chain 8 still holds
62 flops, now ending on ``ack_stage3``.
