=================================================================
Run top_route_5: top on slice_route_5, detailed routing stalled
=================================================================

1 Setup
=======

The top was built from synthesis in an empty folder with the flow of commit
``a2a030f`` (``make -f flow/top.mk route-top``, 8 threads), the first run in
which the top's synthesis, placement, clock tree and routing read the views
of the routed slice before its ECO (run ``slice_route_5``,
``make views-slice-routed``), so that they ran while the slice's ECO rounds
did. It carries every fix listed for run ``top_route_4``, the RTL of commit
``33094d9``, the reset inputs' delay counted from the clock edge, and the
scan stitch that ends chain 8 on no synchronizer's first stage.

2 Result
========

The following table gives the flow's figures (ps; hold is the worst of all
endpoints, the slice columns are boundary hold, skew at each corner).

==================  ========  ========  =======  ===========  ============  =======
Stage               WNS SS    TNS SS    Hold     Slice in     Slice out     Skew
==================  ========  ========  =======  ===========  ============  =======
placement           -4.0      -4.0      +9.1     .            .             .
clock tree, SS      +10.3     0.0       +5.3     126.3        97.9          49.7
clock tree, FF      +194.7    0.0       +5.0     62.4         33.6          38.9
global route, SS    +9.8      0.0       +0.2     138.7        97.8          69.5
global route, FF    +187.2    0.0       -0.8     69.2         31.0          57.5
==================  ========  ========  =======  ===========  ============  =======

Synthesis gave 24,113 cells; placement 24,513 logic cells (1,982 SLVT,
8.1%), and global route 27,966 after the scan enable's and the tree's
repair, with no overflow on any layer. The tree reached each slice's clock
pin early by the slice's insertion delay, 265.3 ps at SS and 169.1 ps at FF.

Detailed routing did not converge. The violation count after each
iteration was::

    9059 1239 840 100 90 86 85 84 84 74 74 74 74 71 99 94 93 91 91 91 91
    91 95 93 92 92 85

The run was stopped in its 28th iteration, after 2 h 56 min, so it has no
routed database.

3 Cause
=======

A second detailed route of the saved global-route database, stopped after
five iterations with its report written, repeated the same counts (9059,
1239, 840, 100, 90). Every one of its 90 violations lies on the edge
between the spine and the north slices, at y = 136.5 to 136.9 um: 64 are
M5 spacing, end-of-line and short markers between signal wires and the
VDD M5 straps' ends at y = 136.737, and the rest are wires at the slices'
M5 pins. Excerpt of the report::

    violation type: Metal Spacing
        srcs: net:VDD net:net3136
        bbox = (190.3860, 136.6450) - (190.4160, 136.7370) on Layer M5
    violation type: Metal Spacing
        srcs: net:fl_line_valid\[1\] inst:u_slice1
        bbox = (201.0850, 136.8720) - (201.2030, 136.8900) on Layer M4

The core grid's M6 pitch put a VDD strap at y = 136.449 to 136.737, 0.153 um
under the north slices' pin edge and 1.47 um past the last row, and the M5
straps ran up to it and ended there in vias, beside the tracks that reach
the slices' M5 pins. On the south side the nearest strap lies 1.18 um from
the slices. Runs ``top_route_3`` and ``top_route_4`` had the same grid and
routed clean, so the grid made those pins hard to reach rather than
impossible; this placement met it.

Fix (commit ``b5e62f9``): the core's M5 and M6 straps keep 1 um from each
slice's pin edge (obstructions while the grid is built; the grid script
stops if a row stands in that strip). On the new grid the north M6 strap is
gone and the M5 straps end at 134.75 to 135.29 um. Run ``top_route_6`` is
the next build on it.
