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
final-picture-top``) were started on the final views of run
``slice_route_5`` and were still running when this record was written.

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
extraction of round 1, before its repair (run ``top_route_4`` started its
round 2 from -109.9 ps and reached +8.8 ps after repair_design); it was
running when this record was written.

Not reached when this record was written: ECO round 2, the final
database, the GDS, the whole sign-off run, flat timing, the scan shift
simulation and the clock tree figures of this run.
