=====================================================================
Run slice_route_4: slice ECO with sign-off's port reference, sign-off
=====================================================================

1 Setup
=======

The slice of run ``slice_route_3`` was taken again from its routed
database (``5_route.odb``, same synthesis, floorplan, grid, placement, tree
and routing) through both ECO rounds, the finish stage and the views, with
the scripts of commit ``7dc43ec``::

    make -f flow/slice.mk SLICE_BUILD=build/tmu_slice_r4 final-slice
    make -f flow/slice.mk SLICE_BUILD=build/tmu_slice_r4 views-slice picture-slice

Two changes went into the ECO script, one for each miss of run
``slice_route_3``:

- The SDC is read again once the SPEF is in. Read before the parasitics,
  its port budgets took another reference register than sign-off does. On
  the final database of run ``slice_route_3`` the path from ``rst_n`` to the
  pointer's clock gate read +4.2 ps with the first reading and -3.5 ps with
  the second, against sign-off's -3.2 ps; the ECO had repaired it to +8.4 ps
  in the wrong reading.
- Each SRAM clock buffer more than 0.6 um from a core VDD strap moves along
  its row onto one. These buffers (BUFx8 and BUFx12, about 26 uW each at
  the workload) sat at row ends in the SRAMs' halos, where the core grid
  has no M5 strap, and the worst VDD drop of run ``slice_route_3`` lay at
  ``clkbuf_sram_3``, 2.0 um from the nearest strap.

The synthesized netlist is the one of run ``slice_route_3``, made before the
assertion key of commit ``3ac4a42``. A synthesis of today's slice RTL gives
19,973 cells against its 20,152, both here and in CI (the same file, byte for
byte), since the assertion code reaches the mapper; sign-off's RTL
comparison of this run is against today's RTL and passes.

The whole sign-off ran twice with ``signoff run signoff/tmu_slice.toml
--out build/signoff/tmu_slice -j 6``: the first run failed only because the
pending rows for ``slack`` and ``ir`` no longer matched a miss; with them
removed, the second run (``--record``) passed.

2 Result
========

``SIGNOFF PASS tmu_slice``: 27 checks pass, six are not applicable (frozen,
antenna, rebuilt, levels, goals, faults, and record without a comparison).

The following table gives the ECO rounds (SS setup and worst hold, in ps, in
the flow's timing with sign-off's reference register).

=================  ========  =======  =======  ===========================================
Stage              Time      Setup    Hold     Other
=================  ========  =======  =======  ===========================================
ECO round 1 start  .         -8.9     +4.1     15 slew misses, 5 clock pins over 60 ps, 6 SRAM clock buffers off a strap
ECO round 1        2,230 s   +8.6     .        6 buffers moved, 556 hold buffers, 1 clock-pin buffer, 0 DRC
ECO round 2 start  .         -40.4    +6.6     ICG enables, after round 1's reroute
ECO round 2        2,848 s   +8.0     +10.0    5 cells resized, 68 hold buffers, one DRT-1231 retry, 0 DRC
final (flow)       82 s      +5.2     +8.9     hold at FF
sign-off           .         +5.2     +8.6     27 checks pass
=================  ========  =======  =======  ===========================================

The following table compares sign-off's main figures with run
``slice_route_3``.

==========================  ==================  ==================
Figure                      slice_route_3       slice_route_4
==========================  ==================  ==================
placed cells                24,919              24,815
utilization                 61.5%               61.4%
power (workload, SS)        52.6 mW             52.6 mW
IR drop VDD                 0.561%              0.398%
IR drop VSS                 0.487%              0.381%
setup slack, func SS        -3.2 ps             +5.2 ps
hold slack, func FF         +9.2 ps             +8.6 ps
clock-pin slew, TT          40.6 ps             40.0 ps
port skew, SS               35.1 ps             36.8 ps
DRC, LVS, routing           pass                pass
==========================  ==================  ==================

The lines of sign-off for the former misses are now these::

    PASS  setup/func/SS: 0.005175 ns (at least 0),
          u_decoder.u_pointer.pointer[1]$_DFFE_PP_/QN to
          u_decoder.u_pointer.u_gate_low.u_icg/ENA
    PASS  drop/VDD: 0.39762 % (at most 0.5), 2.5 mV at
          u_chroma.g_bank[0].u_sram.u_macro (33.549, 70.656)
    PASS  drop/VSS: 0.38127 % (at most 0.5), 2.4 mV at
          u_chroma.g_bank[1].u_sram.u_macro (52.331, 70.656)

3 Views for the top
===================

The abstract LEF is the same as that of run ``slice_route_3``, and the clock
tree arcs of the timing views differ by at most 2.4 ps. The boundary
constraints moved, because round 1 no longer added hold buffers for the old
reference register: at ``lk_key`` the SS setup constraint fell by up to
66 ps and the hold constraint rose by up to 65 ps (up to 31 ps at FF). The
top's ECO rounds must therefore run on these views, not on those of run
``slice_route_3``.

Not run here: the slice's flat timing and clock tree figures, which follow
the top's run.
