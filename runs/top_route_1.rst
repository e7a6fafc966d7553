================================
Run top_route_1: top to GDS
================================

1 Setup
=======

The placed top of run top_place_2 was taken through the clock tree, global and
detailed routing, fill and the GDS stream with the routed slice's views
(``flow/top/cts.tcl``, ``route.tcl`` and ``finish.tcl``). The tree reaches each
slice's ``clk`` pin ahead of the top's registers by the slice's insertion
delay, and the SRAM and sensor clock pins hang on ungated leaves. Sign-off then
ran its timing and routing groups only (``--only timing,routing``), because the
session had no time for the whole run.

2 Result
========

Detailed routing ended with 5 router markers, and sign-off's own routing check
passed. The following table compares the flow's last report with sign-off's
timing on the same database.

=========================  ============  ==============
Figure                     Flow (final)  Sign-off
=========================  ============  ==============
func setup, SS (ps)              +86.7          -31.6
func hold, SS (ps)               -40.3          -14.2
func hold, FF (ps)               -28.0          -10.3
shift setup, SS (ps)                 .         -143.7
logic cells                     28,789              .
=========================  ============  ==============

::

    setup/func/SS: -0.0316 ns, u_filter_cr.product_sum_q[32]$_DFF_P_/QN to
      u_output_fifo.sample[29]$_DFF_P_/D; 12 of 10974 endpoints miss
    hold/func/SS: -0.014174 ns, req_data[74] to
      u_request_queue.g_entry[15].entry_data[74]$_DFF_P_/D; 27 endpoints miss
    setup/shift/SS: -0.14374 ns, rst_n to u_fill_engine.credits[4]$_SDFF_PP0_/D

3 Findings
==========

The flow and sign-off disagree by over 100 ps on setup, so the flow's final
report does not yet time the design as sign-off does. The setup misses are
the Cr filter's last add, as at placement, and the shift-mode misses start at
``rst_n``, which test mode takes straight to the registers. The hold misses are
texture-pipeline inputs whose minimum delay is 0 ps against the registers'
mean clock arrival. 34 pins miss the slew limit and 10 clock pins the 60 ps
clock slew at TT.

4 Not checked
=============

The whole sign-off (DRC, LVS, IR drop, power, equivalence, gate-level runs,
crossings) has not run on the routed top, and flat timing across the hierarchy
has not run. The routed database was built from the flow at this commit, but
its run was started by hand from the clock-tree database, not by
``make final-top``.
