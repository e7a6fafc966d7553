===========================
Ketou-TMU Integration Notes
===========================

1 The unit in the GPU
=====================

Ketou-TMU is placed once in each of the GPU's ten texture units. It is a hard
macro of 243 by 228 um (planned) with signal pins on its west and east edges
and supply bumps over its area. It reads frames from L2 and is controlled over
APB. It does not write to memory.

The unit shares ``rst_n`` with the L2 and the texture pipeline, and both must
drop their outstanding transfers in the same reset. The port budgets, the L2's
ordering and read-ahead rules and the behaviour in each reset are given in the
Ketou-TMU Interface Specification, sections 1, 4 and 6. The frame padding and
the minimum reset length are derived in the Ketou-TMU Specification, sections 3
and 13.

The port budgets count from the mean clock arrival at the unit's registers. The
GPU's clock tree must therefore reach the ``clk`` pin early by the unit's
insertion delay, which the timing model gives for each corner. ``pclk`` is
asynchronous to ``clk``. In shift mode the chip's clock controller drives both
at 10 ns, and ``scan_en`` and ``test_mode`` must be held low in functional
mode.

2 Bump map assumption
=====================

The IR figures assume the bumps listed below. They are a starting point, and
the GPU's bump map must offer them, or the IR runs must be repeated with the
real bumps.

=============  =====  ==========================================================
Net            Layer  Placement (planned)
=============  =====  ==========================================================
``VDD``        M9     square grid of 50 um pitch over the die
``VSS``        M9     square grid of 50 um pitch, offset 25 um in x and y from
                      ``VDD``
``VDD_SENSE``  M9     one bump over ``u_sensor`` at the die centre, at core
                      voltage, never joined to ``VDD``
=============  =====  ==========================================================

The top's sign-off configuration holds the planned positions as its IR
sources. It has 24 ``VDD`` bumps on a grid from (21.5, 14) um, where the centre
position (121.5, 114) um is given to ``VDD_SENSE``, and 16 ``VSS`` bumps from
(46.5, 39) um. The core straps leave a gap around the ``VDD_SENSE`` bump. The
farthest points from a bump are the die corners, 26 um from the nearest ``VDD``
bump and 61 um from the nearest ``VSS`` bump.

3 Pin placement
===============

The pins are placed by interface on the two ends of the spine, which is the
50 um band across the middle of the die. Their planned placement is listed
below.

=====================================  ======  =====  =========================
Interface                              Pins    Edge   Pitch on a 50 um edge
=====================================  ======  =====  =========================
L2 request and read data (``l2_*``)    300     west   0.167 um
texture pipeline (``req_*``,           132     east
``smp_*``)
APB (``apb_*``)                        81      east
clocks and resets                      4       east
scan and test                          20      east
all east pins                          237     east   0.211 um
=====================================  ======  =====  =========================

The west and east edges are vertical, so the pins go on the horizontal layers
M4 and M6. No signal pin is on M7, and M8 and M9 carry power alone. The slices'
pins face the spine inside the unit and are not seen at its boundary.

4 Hand-off views
================

The views handed over for GPU integration are listed below. The Makefile builds
them from a clean checkout. None has been built yet.

=============================  ==============================================
View                           Contents
=============================  ==============================================
GDS                            routed ``ketou_tmu`` with the four slices
                               merged, ``u_sensor`` as an empty box
abstract LEF                   outline, pins and routing obstructions
Liberty timing model           SS, TT and FF, one corner per view
netlist                        Verilog of the routed top and slices
SPEF                           extracted parasitics (the PDK has one RC set)
SDC                            ``constraints/ketou_tmu.func.sdc`` and
                               ``constraints/ketou_tmu.shift.sdc``
sensor views                   ``views/thermal_sensor.lef``,
                               ``views/thermal_sensor_ss.lib``,
                               ``views/thermal_sensor_tt.lib``,
                               ``views/thermal_sensor_ff.lib``,
                               ``views/thermal_sensor_model.sv``
slice budgets                  port budgets in ``signoff/tmu_slice.toml``
=============================  ==============================================

The sensor's layout is the analog team's, and it is merged into ``u_sensor`` at
chip level. Its views are written from that team's figures and are not
characterized.

5 Estimates
===========

The 34 SRAMs are the PDK's fake macros, which have typical timing only, so
every figure that rests on them is an estimate. The figures concerned are
listed below.

=================================  =============================================
Figure                             Reason it is an estimate
=================================  =============================================
setup and hold slack at SS and FF  SRAM arcs are typical, with a 10% cell
                                   derate in place of corner data
power and IR drop                  fixed SRAM figures of 2 mW per 256x32 and
                                   1.5 mW per 64x64
top figures before the slice is    the slice's abstract and estimated timing
routed                             views
sensor port timing                 the analog team's figures, not characterized
=================================  =============================================

The unit's Liberty timing model is an estimate in the same way wherever one of
its arcs passes through an SRAM.
