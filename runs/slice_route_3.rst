=================================================
Run slice_route_3: slice grid at 2.7 um, sign-off
=================================================

1 Setup
=======

The slice was built again from its power grid (commit ``858a788``), with the
core's M5 straps at 2.7 um instead of 5.4 um, because run ``slice_route_2``
dropped 1.03% on VDD at row segments between two macros that one M5 strap
fed. Its two ECO rounds ran with the scripts of commit ``1789c77`` (neighbour
cells freed, DRT-1231 retries). The whole sign-off ran with
``signoff run signoff/tmu_slice.toml -D slice_build=build/tmu_slice_r3
--out build/signoff/tmu_slice_r3 -j 6``, without ``--record``.

2 Result
========

Sign-off passed 26 checks and failed two, ``slack`` and ``ir``. The VSS drop
now passes and the VDD drop fell from 1.03% to 0.561%.

The following table gives the slice at each ECO round (SS setup and worst
hold, in ps, in the flow's timing on the extraction of the database before
the round).

=================  ========  =======  =======  ===========================================
Stage              Time      Setup    Hold     Other
=================  ========  =======  =======  ===========================================
ECO round 1 start  .         -1.2     +0.4     15 slew misses, 5 clock pins over 60 ps
ECO round 1        .         .        .        631 hold buffers, 1 clock-pin buffer, 0 DRC
ECO round 2 start  .         -40.4    +4.7     ICG enables in u_tags, after round 1's reroute
ECO round 2        1,852 s   +8.4     +10.0    5 cells resized, 98 hold buffers, 0 DRC
sign-off           .         -3.2     +9.2     26 of 28 checks pass
=================  ========  =======  =======  ===========================================

The following table compares sign-off's main figures with run
``slice_route_2``.

==========================  ==================  ==================
Figure                      slice_route_2       slice_route_3
==========================  ==================  ==================
placed cells                24,922              24,919
utilization                 61.5%               61.5%
power (workload, SS)        52.6 mW             52.6 mW
IR drop VDD                 1.03%               0.561%
IR drop VSS                 0.96%               0.487%
setup slack, func SS        +2.6 ps             -3.2 ps
hold slack, func FF         +9.7 ps             +9.2 ps
clock-pin slew, TT          41.8 ps             40.6 ps
port skew, SS               .                   35.1 ps
DRC, LVS, routing           pass                pass
==========================  ==================  ==================

The lines of sign-off for the two misses were these::

    FAIL  slack  setup/func/SS: -0.003177 ns (at least 0), rst_n to
          u_decoder.u_pointer.u_gate_high.u_icg/ENA; 1 of 8266 endpoints miss
    OPEN  ir     drop/VDD: 0.56111 % (at most 0.5), 3.53 mV at clkbuf_sram_3
          (73.818, 82.35)

3 Diagnosis and next step
=========================

The setup miss is a reset input path into a clock gate's enable. The flow
read it at +8.4 ps after round 2 and sign-off at -3.2 ps, so the flow's
port timing on rst_n is about 12 ps optimistic there. The ECO's setup margin
on input paths must cover that difference.

The worst VDD drop moved to the SRAM clock buffer clkbuf_sram_3, between the
register files. VSS now passes. The remaining 0.06% is local to the buffers
that drive the SRAM clocks.

Not run here: flat timing, the clock tree figures and the scan shift
simulation on this slice, and the top on its views (the top's rebuild on it
had reached placement at the time of this record).
