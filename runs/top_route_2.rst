===================================================
Run top_route_2: top to GDS, whole sign-off run
===================================================

1 Setup
=======

The top was built from synthesis to GDS on the routed slice of run
``slice_route_2`` (``make -f flow/top.mk final-top``, 8 threads; synthesis
to routing at commit ``53cbbb8``, the ECO rounds and finish at ``43129e2``),
then went through the
whole sign-off (``signoff run signoff/ketou_tmu.toml -j 8 --record``). Against
run ``top_route_1`` the flow changed in these ways:

- The output FIFO's sample register is clocked two buffers later (useful
  skew): its 32 flip-flops sit 53.5 ps after the registers' mean at SS.
- Setup repair keeps 10 ps at the clock tree and 8 ps at global route.
- Extraction sets the platform's via resistances, and the stage reports read
  the SPEF at each corner, so the flow's routed timing now matches sign-off's.
- Two scripted ECO rounds on the extraction of the database before each. The
  first stopped once 24 minutes into detailed routing on DRT-1231 (no access
  point on ``u_request_queue.g_entry[4].entry_data[68]``'s SE pin, which no
  change had touched); the round now frees the wires of every cell beside a
  moved or added one and of the cells that DRT-1231 named, and ran again.
- M5 straps at 1.08 um over the header SRAMs.

2 Result
========

The top reached GDS with no routing violation, and its DRC and LVS checks
pass. Sign-off passed 18 checks and failed 10; ``levels`` is open because the
slice's own run fails on IR drop.

The following table gives the top at each stage (SS setup, SS and FF hold, in
ps; from the clock tree on with propagated clocks).

=======================  =========  =======  =======  =======  ===========================================
Stage                    Time       Setup    Hold SS  Hold FF  Other
=======================  =========  =======  =======  =======  ===========================================
placement (ideal)        4 min      +0.2     +10.2    .        24,762 logic cells, 84.7% utilization
clock tree, repaired     336 s      +12.2    +5.4     +4.8     skew 81 ps, register mean 427 ps
global route, repaired   (route)    -16.6    +9.3     -8.8     0 overflow
detailed route           2,860 s    -13.0    +1.6     -5.4     extracted; 0 DRC, 14.7 GB peak
ECO round 1              1,471 s    -36.9    .        +7.9     failed once on DRT-1231, then 589 hold buffers, 11 clock-pin buffers
ECO round 2              ~30 min    -16.4    +14.3    +7.5     24 hold buffers, 0 DRC
sign-off                 ~35 min    -16.4    +6.8     +0.7     18 of 29 checks pass
=======================  =========  =======  =======  =======  ===========================================

The ECO rows give the slack that each round started from, on the extraction
of the database before it, and for round 2 the flow's final extraction.

::

    FAIL  slack        setup/func/SS: -0.01637 ns, u_fill_engine.to_start[2]$_SDFF_PN0_/QN
                       to u_request_queue.issue_data[93]$_DFF_P_/D; 8 of 10974 endpoints miss
    FAIL  clocks       port_skew/func/SS/clk: 0.062953 ns (at most 0.04715),
                       u_output_fifo.sample[13]$_DFF_P_/CLK; 34 of 2563 port registers over
    FAIL  ir           drop/VSS: 7.7922 % (at most 1.5), 49.1 mV at u_slice2
                       drop/VDD: power.sources: ['M9', 21.5, 14.0] lies on no wire of VDD
    FAIL  structure    drivers: scan_out[8]; unread_input: apb_pwdata[31:8]
    FAIL  electrical   slew: _41683_/A 0.5608 ns (at most 0.32)
    FAIL  sdc          limits/shift: set_max_delay: 5 (at most 0.943)
    FAIL  equiv        macros: u_slice0/scan_in[0] ... (8 of 1623 macro inputs)
    FAIL  rtl          outputs: l2_rd_ready; registers: 540 of 4755 (u_fill_engine.credits ...)
    FAIL  crossings    u_sensor.ALARM to u_sensor_interface.u_alarm_sync.stage1 unlisted
    FAIL  gatesim      22 of 22, each only with registers started at ones (seed3)
    OPEN  levels       build/signoff/tmu_slice/report.json says FAIL
    SIGNOFF FAIL ketou_tmu (not signed off): 18 passed

The following table gives sign-off's main figures.

==========================  ==============================
Figure                      Value
==========================  ==============================
die                         235.9 x 224.1 um (52,859 um2)
placed cells                29,452 (top's own)
cell area                   4,569 um2
wire length                 312,997 um, 0 router violations
power (workload, SS)        233.1 mW (220.8 mW in macros and slices)
setup slack, func SS        -16.4 ps
hold slack, func FF         +0.7 ps
clock skew / insertion      91 ps / 435 ps at SS
clock-pin slew, TT          31.6 ps (limit 60)
DRC                         0 (63,237 stock markers not judged)
==========================  ==============================

3 Findings
==========

- Setup: the eight misses run from ``u_fill_engine.to_start`` through the
  issue multiplexer into ``u_request_queue.issue_data``. Hold repair put an
  HB4 delay cell (114 ps) after the point where that path merges with the
  ``req_data`` inputs, whose hold is short, so the fix of the one path is the
  setup miss of the other. The delay cells belong on the ``req_data``
  branches, before the merge.
- Port skew: the useful skew at ``u_output_fifo.sample`` (53.5 ps late)
  cured the Cr filter's setup miss of run ``top_route_1`` (no longer among the
  misses) but breaks the 47 ps port-skew limit, since that register drives
  ``smp_data``. At most one buffer stage of skew fits there.
- IR: two bump sites of ``power.sources`` (VDD at 21.5, 14.0 and VDD_SENSE)
  lie on no M9 strap of their net, and VSS drops 7.8% at ``u_slice2``. The
  M9 straps' offsets do not follow the bump map in ``doc/integration.rst``.
- Structure and electrical: the constant that synthesis tied to
  ``scan_out[8]`` reached it through a buffer of its own, on a net named like
  the port. The chain 8 stitch moved the port to the chain but left that
  buffer, which the written netlist shows as a second driver. The stitch now
  removes every cell that drives only that net (seen in CI's placement of the
  top: ``_41683_ ... is removed``); the top has not been rebuilt since.
- SDC: the shift SDC's reset bound of 5 ns broke the 0.943 ns max-delay limit
  of the specification. It is back at 943 ps.
- rtl: the netlists differ from the RTL in ``l2_rd_ready`` and 540 register
  next states, in the fill engine among others, while the final netlist equals
  the synthesized one there. This has not been diagnosed.
- gatesim: every run fails only with registers started at ones. The slices'
  RTL assertions fire on the first edge, before the top's reset synchronizers
  (started released) have taken the slices into reset.
- Flat timing (``make flat-timing``) on this run's and run ``slice_route_2``'s
  netlists and parasitics: setup -16.4 ps at SS (the same paths), boundary
  setup into and out of every slice at least 103 ps, and boundary hold at
  least 80 ps at SS but only 22.0 ps (``u_slice2``) and 28.3 ps
  (``u_slice1``) at FF, under the 25 ps margin of finding R9 for ``u_slice2``. Ports read hold down to -15.3 ps at SS flat,
  because the SDC's reference register is taken at the mean of every register,
  the slices' included, 54 ps before the top's own mean.
  In shift mode, with the reset bound back at 943 ps, flat setup is -89.2 ps
  at SS on the ``rst_n`` paths; shift FF passes.
- Scan shift simulation of the final netlist (``scripts/scan_shift.sh
  --levels top``): 9 chains, 2,452 flip-flops in each of chains 0 to 7
  through the four slices and 62 in chain 8, 4,920 shift cycles, no
  mismatch.

4 Not checked
=============

Every figure that involves the SRAMs rests on their typical-only models and
the power that ``power.macro_mw`` states. The fixes listed above (stitch,
SDC bound, crossing name) have not been through a build or a run.
