====================================
Run slice_place_1: slice placement
====================================

1 Setup
=======

The slice RTL at ``DECODE_WIDTH`` 16 was synthesized by OpenROAD-flow-scripts
(``CORNER = WC``, LVT, RVT and SLVT, ``DFFHQx4`` excluded) and taken through
the project's floorplan, scan swap, power grid, global and detailed placement
stages (``make place-slice``, 4 threads). The outline comes from the
synthesized area: (2,618 um2 of cells + 273 um2 for the scan swap + 2,341 um2
of SRAM) / 0.56 gives a core of 111.9 x 83.7 um. The eight SRAMs stand along
the north edge in four facing pairs (luma, chroma, chroma, luma) with 10.4 um
logic channels, and all 500 pins lie on the south edge on M5.

2 Result
========

The slice places at 55.8% with positive setup and hold slack. The worst path
enters at ``fl_line_valid`` and ends at the payload buffer's count, through the
empty-buffer bypass that lets a line go straight into the decode window.

::

    565.8 ^ input external delay
    568.6 ^ fl_line_valid (in)
    ...   ten gates of buffer control
    872.0 ^ u_decoder.u_buffer.count[3]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
    885.8   data required time
     13.8   slack (MET)

The following table gives the slice's figures at synthesis and at placement.

=================  ==========  ==========
Figure             Synthesis   Placement
=================  ==========  ==========
Logic cells            20,152      19,720
Flip-flops              3,750       3,750
Scan flip-flops             0       3,750
Cell area (um2)       2,618.4     2,890.7
SLVT share (%)           22.7        17.9
Utilization (%)             .        55.8
WNS at SS (ps)              .       +13.8
Hold at SS (ps)             .       +10.7
=================  ==========  ==========

Stage times were 33 s for synthesis, 3 s for floorplan, scan and grid, 69 s for
global placement and 24 s for detailed placement.

3 Findings
==========

The placed slice has 19,720 cells, about 18% below the planned 24,000, with
``DECODE_WIDTH`` already at the top of its range. No logic is added to reach a
size, so the plan's estimate stands corrected. Hold buffers at the SRAM inputs
and the clock tree are not in this count.

``rst_n``, ``fl_start`` and ``fl_line_valid`` pass through logic before their
first flip-flop in the slice, unlike the plan's fully registered boundary.
They meet timing here with 60% of the period given to the top. If they lose
margin after the tree, the fix is an input register on each, at the cost of
one cycle of fill latency.

4 Not checked
=============

Clock tree, routing, wire parasitics and the fast corner were not run. The
timing-driven placer reports a worst slack of -565.8 ps during its iterations,
which equals the input delay of the ``fl_`` ports; the final timing above is
from OpenSTA after placement.
