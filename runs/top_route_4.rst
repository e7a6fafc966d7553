=====================================================================
Run top_route_4: top on slice_route_3 and slice_route_4, cut off in ECO
=====================================================================

1 Setup
=======

The top was built from synthesis with the fixes of run ``top_route_3`` and
the RTL of commit ``33094d9`` (the fill engine's state and slice register
keep their binary encoding, and the slice reset copies and ``rd_ready_q``
are kept apart). Placement, the clock tree and routing read the views of run
``slice_route_3``; the two ECO rounds read those of run ``slice_route_4``,
whose boundary constraints had moved by up to 66 ps. The first ECO round on
the old views was stopped and started again on the new ones.

The machine that held the build was replaced while ECO round 2 was routing,
and its build folder was lost with it. No final database, GDS or sign-off
result exists, and no report of this run can be quoted: the figures below
are those that the stage reports printed during the run and that were noted
then.

2 Result so far
===============

The following table gives the flow's figures (ps; SS setup, worst hold at
the corner named, skew at SS).

==================  ========  ========  =======  =======================================
Stage               Time      WNS SS    Hold     Other
==================  ========  ========  =======  =======================================
clock tree          .         +9.3      +4.8     skew 69.5
global route        .         -0.6      -0.6     skew 80.5, no overflow
detailed route      52 min    +3.0      -2.7 FF  TNS 0, hold -1.9 at SS, skew 70.8, 0 violations
ECO round 1         .         +14.6     .        first attempt stopped on DRT-1231 after 2,714 s; the retry: 389 hold buffers, 11 clock pins on their own buffer, 0 DRC
ECO round 2         .         +8.8     .        after repair; 64 hold buffers, no boundary endpoint under 30 ps of hold; cut off in detailed routing
==================  ========  ========  =======  =======================================

The top placed 24,462 logic cells, 1,961 of them SLVT, at 43.0%
utilization, against the planned 17,000 cells.

What this run showed: with the fixes of run ``top_route_3``, the routed top
met setup in the flow's timing (+3.0 ps against -38.3 ps) and held its
boundary hold margin after the ECO. It decided nothing about IR drop, port
skew or the other open sign-off checks, which were never run on it.
