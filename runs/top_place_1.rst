=================================
Run top_place_1: top placement
=================================

1 Setup
=======

The top RTL was synthesized by OpenROAD-flow-scripts with the four slices,
the two header SRAMs and the sensor as black boxes, and taken through the
project's floorplan, scan swap, power grid, global and detailed placement
(``make place-top``, 4 threads). The slices used their estimated views from
run slice_place_1 (114.1 x 85.9 um). The die is 235.4 x 223.6 um, the spine
50.2 um high, and the channel between the slice columns 5.3 um wide.

2 Result
========

Eight ``smp_data`` outputs missed their 425 ps output budget by up to 15.7 ps.
The path starts at the output FIFO's binary read pointer, whose buffer drives
139 loads, and runs through the 16-to-1 read mux to the port.

::

     83.4 ^ u_output_fifo.read_ptr[1]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    132.3 ^ place3609/Y (BUFx24_ASAP7_75t_L)      fanout 139
    ...   six gates of pointer decode and mux
    505.7 v smp_data[29] (out)
    490.0   data required time
    -15.7   slack (VIOLATED)

3 Fix
=====

The FIFO head is now selected by a one-hot pointer and an AND-OR tree, which
removes the decode from the output path and keeps the 9-cycle hit latency.
Run top_place_2 placed the changed RTL with the same scripts. The output path
left the worst list, and the worst path is now the Cr filter's final add into
the sample register.

The following table compares the two runs.

=====================  ============  ============
Figure                 top_place_1   top_place_2
=====================  ============  ============
Synthesized cells          24,570        24,194
Placed logic cells         24,940        24,846
WNS at SS (ps)              -15.7          -0.5
TNS at SS (ps)              -61.9          -0.5
Hold at SS (ps)             +11.3         +10.6
SLVT share (%)                7.9           7.8
Spine utilization (%)        43.1          43.2
=====================  ============  ============

::

    58.6 v u_filter_cr.product_sum_q[79]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...   twenty gates of carry and rounding
   878.3 ^ u_output_fifo.sample[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   877.8   data required time
    -0.5   slack (VIOLATED)

4 Findings
==========

The top's own logic is 24,846 placed cells against the planned 17,000. The
three bilinear filters take about 8,600 cells in synthesis. Forming each
interpolation from a pixel difference (one product per lerp instead of two)
would save about 3,000 cells, at some cost to the filter's stage margin. This
is not done yet.

5 Not checked
=============

Clock tree, routing, parasitics, the fast corner and the slices' routed views
were not run. Hold repair waits for the tree.
