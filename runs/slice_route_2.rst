=================================================
Run slice_route_2: slice rebuilt to GDS, sign-off
=================================================

1 Setup
=======

The slice was rebuilt from its power grid to GDS (``make -f flow/slice.mk
final-slice``, 6 threads, commit ``53cbbb8``), with the corrected scan stitch
and these changes against run ``slice_route_1``:

- M5 straps at 1.08 um over every SRAM and its halo, and the core's M6 straps
  at 2.7 um instead of 5.4 um, so that each register file's current rises
  through many V4 and V5 cuts.
- Extraction sets the platform's via resistances on the cut layers first
  (``kit_extract``), as sign-off does; without them the flow read the routed
  top 118 ps better than sign-off.
- Two scripted ECO rounds (``5_eco1``, ``5_eco``), each on the extraction of
  the database before it: slew repair, the next size up for every clock buffer
  that drives a clock pin over 60 ps at SS, a buffer of its own for a pin
  still over 64 ps, then setup repair to 8 ps and hold repair to 10 ps.

Then the whole sign-off ran (``signoff run signoff/tmu_slice.toml -j 8
--record``) with no pending row for the slice.

2 Result
========

Sign-off passed 26 checks and failed one, ``ir``. Setup, hold, the clock-pin
slew, the structure check (scan outputs) and the record now pass.

The following table gives the slice at each stage (SS setup, SS and FF hold,
in ps).

=======================  ========  =======  =======  =======  ==================================
Stage                    Time      Setup    Hold SS  Hold FF  Other
=======================  ========  =======  =======  =======  ==================================
clock tree, repaired     104 s     -9.2     +10.1    +3.6     as in run ``slice_route_1``
global route, repaired   (route)   -10.0    +9.0     +1.1     overflow 0
detailed route           2,007 s   -3.8     .        -6.3     0 DRC, 0 antenna, 10.5 GB peak
ECO round 1              1,571 s   +12.4    .        +3.5     664 hold buffers, 1 clock-pin buffer
ECO round 2              1,388 s   +12.6    +27.8    +7.8     48 hold buffers, 0 DRC
sign-off                 668 s     +2.6     +27.8    +9.7     whole run, 26 of 27 checks pass
=======================  ========  =======  =======  =======  ==================================

The ECO rows give the slack that each round started from on the extraction
of the database before it, and the flow's final extraction for round 2.

The following table gives sign-off's main figures.

==========================  ==============================
Figure                      Value
==========================  ==============================
placed cells                24,922
cell area                   3,367.5 um2
utilization                 61.5%
wire length                 160,818 um
power (workload, SS)        52.6 mW (49.3 mW in the SRAMs)
IR drop                     1.03% VDD, 0.96% VSS (limit 0.5%)
setup slack, func SS        +2.6 ps
hold slack, func FF         +9.7 ps
clock skew                  74 ps
insertion delay, SS         293 ps
clock-pin slew, TT          41.8 ps (limit 60)
DRC                         0 (12,648 stock markers not judged)
==========================  ==============================

::

    FAIL  ir           0 of 2 items passed, 619 s
            fail drop/VDD: 1.0284 % (at most 0.5), 6.48 mV at clkbuf_sram_0 (40.284, 82.35)
            fail drop/VSS: 0.95873 % (at most 0.5), 6.04 mV at clkbuf_sram_0 (40.284, 82.62)
    SIGNOFF FAIL tmu_slice (not signed off): 26 passed; failed: ir

3 Findings
==========

The register files no longer set the drop: the worst point of run
``slice_route_1`` (12.1 mV at the chroma register files) is gone. What is left
is the same 6.5 mV that was second in that run, at the SRAM clock buffer
``clkbuf_sram_0`` in the row segment between two chroma register files. The
M1 and M2 rails are 18 nm wide, about 46 ohm a micron, and that segment meets
one M5 strap of the core's 5.4 um pitch, through one stack of single cuts
(87.5 uA through the stack at x = 44.77 um). The other hot spots (near
x = 70 and x = 100 um at the top edge) are row segments of the same kind.
The next build (run ``slice_route_3``) puts the core's M5 straps at 2.7 um.

The flow's last extraction read setup 10 ps better than sign-off and hold at
FF 2 ps worse; with the via resistances set, the two now agree to within the
ECO margins.

4 Not checked
=============

Every figure that involves the SRAMs rests on their typical-only models and
on the power that ``power.macro_mw`` states for them.
