=========================================
Run slice_route_1: slice to GDS, sign-off
=========================================

1 Setup
=======

The placed slice of run slice_place_1 was taken through the clock tree, global
and detailed routing, two ECO rounds, fill and the GDS stream
(``make -f flow/slice.mk final-slice``, 4 threads), and then through the whole
sign-off (``signoff run signoff/tmu_slice.toml``). Repair loads the SS and FF
libraries together. The clock tree is estimated on M5 wires, the SRAM clock
pins are hung on the register tree after the tree is built (one BUFx8 each),
the clock gates are the SLVT ICG for 10 ps less setup, and ``rst_n`` has its own
buffered branch to the gates' hold-open inputs.

2 Result
========

The slice routes with no DRC or antenna fault. Timing misses by a few
picoseconds in both directions and IR drop is well over its share.

The following table gives the slice at each stage (SS setup, SS and FF hold).

======================  ========  ===========  ==========  ==========  ==============================
Stage                   Time      Setup (ps)   Hold SS     Hold FF     Other
======================  ========  ===========  ==========  ==========  ==============================
clock tree              99 s      -9.2         +10.1       +3.7        3,068 hold buffers
global route, repaired  5 min     +0.1         +7.6        +2.2        overflow 0, usage 26%
detailed route          34 min    +3.4         +2.5        +2.2        0 DRC, 0 antenna, 9.7 GB peak
after ECO round 2       25 min    -0.7         +5.2        -3.7        sign-off timing only
======================  ========  ===========  ==========  ==========  ==============================

The whole sign-off ran on the database of ECO round 1. It passed design,
bench, coverage, mutants, crossings, size, equiv, rtl, placement, macros,
grid, routing, antenna, power, drc, lvs, corners, parasitics, electrical, sdc,
constrained and exceptions. The following table gives its main figures.

==========================  ==============
Figure                      Value
==========================  ==============
placed cells                24,196
cell area                   3,314.4 um2
utilization                 60.9%
wire length                 156,138 um
power (workload, SS)        52.6 mW
IR drop                     1.92% (limit 0.5%)
setup slack, func SS        -2.3 ps
hold slack, func FF         -5.6 ps
clock skew                  80 ps
insertion delay, SS         289 ps
clock-pin slew, TT          75.5 ps (limit 60)
==========================  ==============

3 Findings
==========

IR drop is set by the grid over the SRAMs. The worst point is at the chroma
register file ``u_chroma.g_bank[2]``, where the M5 and M6 straps are sparse,
so the next grid adds straps and vias there.

The last setup miss is the pointer loop into its window clock gate, and the
hold misses are at a luma SRAM address pin and two ``fl_line`` port paths. The
clock-slew miss is one flip-flop (``u_chroma_quad.read_q``) on a level-2 tree
net, which a leaf buffer fixes.

Each ``scan_out`` net kept the buffered tie cell that synthesis left for the
RTL's constant, beside the chain's last flip-flop, so the structure check
found two drivers. The stitch now removes that driver. The gate-level runs
failed because the bench judged outputs one edge before a reset held from
time zero had acted on the netlist. With the bench corrected, gatesim passed
all 23 items on the synthesized and final netlists
(``signoff run signoff/tmu_slice.toml --only gatesim``). The stitch fix has not
been through a new build of the slice yet.

4 Not checked
=============

The database of ECO round 2 has been timed by sign-off, not put through the
whole run again. Every figure that involves the SRAMs rests on their
typical-only models.
