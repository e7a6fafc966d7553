===============
Ketou-TMU Runs
===============

1 Run table
===========

Each run that decided something is listed below with the stage it reached.
Setup and hold slack are at SS with 5% OCV and, before the clock tree, ideal
clocks. Overflow and DRC count are given once a run reaches routing. Area is
the standard-cell area without taps and fill. Every figure that involves the
SRAMs rests on their typical-only models and is an estimate.

==================  =======  ============  ========  =========  =========  ========  =====  ===========
Run                 Commit   Stage         WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2)
==================  =======  ============  ========  =========  =========  ========  =====  ===========
loop_alone          aafda78  synthesis       +329.0        0.0          .         .      .        636.4
slice_place_1       9fee100  detail place     +13.8        0.0      +10.7         .      .      2,890.7
top_place_1         9fee100  detail place     -15.7      -61.9      +11.3         .      .      3,885.5
top_place_2         e613a09  detail place      -0.5       -0.5      +10.6         .      .      3,902.0
slice_route_1       b44f3bc  sign-off         -2.3       -2.3       -5.6         0      0      3,314.4
top_route_1         b44f3bc  sign-off        -31.6          .      -14.2         0      5      4,494.1
slice_route_2       53cbbb8  sign-off         +2.6        0.0       +9.7         0      0      3,367.5
top_route_2         43129e2  sign-off        -16.4      -80.1       +0.7         0      0      4,569.2
slice_route_3       1789c77  sign-off         -3.2       -3.2       +9.2         0      0      3,367.4
top_route_3         f9a85db  detail route    -38.3     -389.3       -0.3         0      0            .
slice_route_4       7dc43ec  sign-off         +5.2        0.0       +8.6         0      0      3,360.0
slice_route_5       0848302  sign-off        +14.3        0.0       +9.2         0      0      3,378.0
top_route_4         33094d9  ECO (lost)       +3.0        0.0       -2.7         0      0            .
top_route_5         a2a030f  global route     +9.8        0.0       -0.8         0     85            .
top_route_6         cd0e1d8  sign-off         +8.2        0.0       +8.6         0      0      4,499.6
top_route_7         2227f3f  sign-off        +10.1        0.0      +10.2         0      0      4,496.4
clean_rebuild_1     3a77dca  sign-off         +8.9        0.0       +8.8         0      0      4,497.6
top_route_8         1d86fec  sign-off        +14.9        0.0      +23.2         0      0      4,549.6
clean_rebuild_2     80571d4  sign-off        +14.9        0.0      +23.2         0      0      4,549.6
clean_rebuild_3     93cc4b7  ECO (lost)           .          .          .         .      .            .
clean_rebuild_4     f6d3b9f  sign-off        +14.9        0.0      +23.2         0      0      4,549.6
candidate_1         eba8cd0  sign-off        +12.6        0.0      +13.1         0      0      4,590.7
clean_rebuild_5     a132f39  sign-off        +12.6        0.0      +13.1         0      0      4,590.7
slice_delay_target  a132f39  detail place     +10.2        0.0          .         .      .      2,884.9
slice_place_2       b02cd98  detail place     +16.3        0.0      +10.6         .      .      2,448.9
top_place_3         265f892  detail place     -95.8     -656.4       +8.6         .      .      3,522.6
top_place_4         3f729db  detail place      +8.1        0.0       +9.0         .      .      3,572.0
top_place_5         61d668a  detail place      +5.0        0.0      +10.2         .      .      3,526.8
top_place_6         .        detail place     +14.2        0.0      +11.6         .      .      3,546.2
candidate_2         265f892  ECO stopped      -2.5          .          .         .      .            .
clean_rebuild_6     4e6c19b  sign-off        +22.6        0.0      +10.7         0      0      4,139.3
clean_rebuild_7     c7ac6a6  sign-off        +22.6        0.0      +10.7         0      0      4,139.3
top_reset_1         46c7ed1  sign-off        +19.7        0.0       +7.6         0      0      4,171.3
clean_rebuild_8     12b8668  sign-off        +19.5        0.0       +7.2         0      0      4,171.3
==================  =======  ============  ========  =========  =========  ========  =====  ===========

The records beside this file give the cause and the fix for each run.

===================  ===============================================================
Record               Subject
===================  ===============================================================
loop_alone           the pointer loop synthesized alone before the slice
slice_place_gate     the placement gate's first run and its failure on spoiled input
slice_place_1        first slice placement on its designed floorplan
top_place_1          first top placement, smp_data over its output budget
mutants_1            mutation testing at both levels and the tests it called for
scan_shift_placed    shift simulation through every chain of both placed levels
slice_route_1        slice clock tree, routing, ECO, GDS and its whole sign-off run
top_route_1          top clock tree, routing and GDS, sign-off timing and routing only
slice_route_2        slice rebuilt with the SRAM grid and two ECO rounds; whole sign-off, ir fails
top_route_2          top on slice_route_2 to GDS, whole sign-off, flat timing, clock tree figures
slice_route_3        slice with core M5 straps at 2.7 um; whole sign-off, slack and ir fail
top_route_3          top on slice_route_3 with the new bump grid; stopped in ECO round 1
slice_route_4        ECO rounds again with sign-off's port reference and SRAM clock buffers on straps; SIGNOFF PASS
slice_route_5        slice rebuilt from synthesis in an empty folder (today's RTL); SIGNOFF PASS
top_route_4          top with the fixes for top_route_2, routed clean; its build was lost in ECO round 2
top_route_5          top on slice_route_5; detailed routing stalled at M5 strap ends under the north slices
top_route_6          top on the grid that keeps 1 um from the slices' pin edge; four ECO rounds, GDS; SIGNOFF OPEN (ir)
top_route_7          top with twelve M7 straps per 10.8 um over each slice and 40 ps boundary hold; four ECO rounds, GDS; SIGNOFF PASS
clean_rebuild_1      make signoff in a fresh clone: both levels rebuilt, both SIGNOFF PASS; flat timing's port hold miss
top_route_8          top from its clock tree with slices balanced to their register mean and hold repaired before routing; one working ECO round; SIGNOFF PASS, flat timing passes
clean_rebuild_2      make signoff in a fresh clone with the slice's own bench as its main bench: the same databases as slice_route_5 and top_route_8; stopped at the record checks, both SIGNOFF PASS once recorded again; release runs
clean_rebuild_3      make signoff in one go at 93cc4b7; the slice's whole run passed, then the machine and build were lost in the top's ECO round 1
clean_rebuild_4      make signoff in one go from a clean checkout of f6d3b9f: exit 0 in 4 h 9 min, both SIGNOFF PASS, every project check and the hand-off views pass; release 1.0
candidate_1          release 1.1's changes from a clean checkout, commits mixed: slice SIGNOFF PASS with the new budgets; the top's ECO round 1 stopped on a hold buffer's setup miss three times, then passed with the re-estimating shrink of a132f39; top SIGNOFF PASS, every check and make handoff pass
clean_rebuild_5      make signoff in one go from a clean checkout of a132f39: exit 0 in 4 h 29 min with no DRT-1231 retry, both SIGNOFF PASS, every project check and the hand-off checks pass, release runs pass; release 1.1
slice_delay_target   the slice synthesized and placed with and without ABC's delay target: the same netlist, since the flow's ABC script never uses the period
figure_traces        the causes of two figures that moved between releases 1.0 and 1.1: the slice's setup fall and the clock-pin slew rise
slice_place_2        the trimmed slice RTL with spare clusters, placed on an outline derived again at 56%
filter_place         runs top_place_3 to top_place_6: the filter's new forms placed at the top, and the one kept
candidate_2          release 1.2's changes routed together: the slice's fill inputs missed setup into a payload gate, and its second ECO round stopped on RSZ-0074
mutants_2            mutation testing of release 1.2's RTL: both levels pass both bars, the survivors and their reasons
clean_rebuild_6      release 1.2's first build from a clean checkout: stopped at the slice's record check against release 1.1's figures; both levels recorded; slice SIGNOFF PASS, the top's gate-level run of test=invalidate,seed=7 fails on a bench race; two script faults found and fixed
clean_rebuild_7      make signoff in one go from a clean checkout of c7ac6a6: exit 0 in 2 h 10 min, slice SIGNOFF PASS, top SIGNOFF OPEN on the one listed gate-level run, every project check and the hand-off checks pass; release 1.2
filter_checks        the expanded filter against the model's formula and proved equal to release 1.1's filter; both checks fail on two broken copies
reset_faults         the handshake outputs in a reset and the APB bridge after an APB reset: the bench run reset_phases fails before the RTL fix and passes after it
top_reset_1          both levels rebuilt for the reset fix; slice SIGNOFF PASS, top passes every check of layout and function; the SLVT check on both levels; the project checks and hand-off views
exception_endpoints  the four endpoints that the reset fix added under the top's exceptions: both bits of the bridge's ``status_sampled`` under the two ``presetn`` exceptions of shift mode
clean_rebuild_8      make signoff from a clean checkout of 12b8668: stopped at the slice's record item (setup +36.9 ps against +13.3 ps recorded); the rest by hand on the same build; both release runs SIGNOFF PASS, every project check and make handoff pass
===================  ===============================================================
