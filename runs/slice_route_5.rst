==============================================================
Run slice_route_5: slice rebuilt from a clean build, sign-off
==============================================================

1 Setup
=======

The slice was built from synthesis to its views in an empty build folder,
with the flow of commit ``0848302`` (the view scripts as of commit
``a2a030f``, which add the routed stage and leave the final views as they
were)::

    make final-slice views-slice picture-slice
    make views-slice-routed
    signoff run signoff/tmu_slice.toml -j 6 --out build/signoff/tmu_slice --record

Unlike runs ``slice_route_3`` and ``slice_route_4``, whose netlist was made
before the assertion key of commit ``3ac4a42``, this run synthesizes
today's slice RTL: 19,973 cells against 20,152, with the same 3,750
flip-flops. Placement, the tree and routing therefore differ from those
runs. The flow scripts are those of run ``slice_route_4``.

2 Result
========

``SIGNOFF PASS tmu_slice``: 27 checks pass, six are not applicable (frozen,
antenna, rebuilt, levels, goals, faults, and record without a comparison).

The following table gives the stages (SS setup and worst hold over SS and
FF, in ps, in the flow's timing; the ECO rows start from the extraction of
the database before them).

=================  ========  =======  =======  ===========================================
Stage              Time      Setup    Hold     Other
=================  ========  =======  =======  ===========================================
synthesis          43 s      .        .        19,973 cells
placement          98 s      .        .        19,642 logic cells, 56.0% utilization
clock tree         101 s     +7.1     +4.4     after repair
global route       .         +5.9     +1.4     after repair
detailed route     2,369 s   .        .        whole route stage, 0 violations, 10.3 GB peak
ECO round 1        2,199 s   +6.6     +1.6     start: 36 slew misses, 4 clock pins, 6 SRAM clock buffers off a strap; 686 hold buffers
ECO round 2        3,411 s   +11.2    +3.5     start figures; 99 hold buffers, one DRT-1231 retry
final (flow)       85 s      +14.3    +9.2     hold at FF
sign-off           .         +14.3    +9.2     27 checks pass
=================  ========  =======  =======  ===========================================

The following table compares sign-off's main figures with run
``slice_route_4``.

==========================  ==================  ==================
Figure                      slice_route_4       slice_route_5
==========================  ==================  ==================
logic cells, routed         24,815              25,088
SLVT cells, routed          .                   3,109 (12.4%)
utilization, routed         61.4%               61.3%
power (workload, SS)        52.6 mW             52.6 mW
IR drop VDD                 0.398%              0.393%
IR drop VSS                 0.381%              0.375%
setup slack, func SS        +5.2 ps             +14.3 ps
hold slack, func FF         +8.6 ps             +9.2 ps
clock-pin slew, TT          40.0 ps             44.0 ps
port skew, SS               36.8 ps             21.4 ps
DRC, LVS, routing           pass                pass
==========================  ==================  ==================

Excerpt of the sign-off lines::

    PASS  setup/func/SS: 0.014347 ns (at least 0), fl_line_valid to
          u_decoder.u_pointer.u_gate_high.u_icg/ENA
    PASS  drop/VDD: 0.39254 % (at most 0.5), 2.47 mV at
          u_chroma.g_bank[0].u_sram.u_macro (33.522, 70.416)
    PASS  drop/VSS: 0.37524 % (at most 0.5), 2.36 mV at
          u_chroma.g_bank[3].u_sram.u_macro (80.418, 70.416)
    PASS  slew/func/TT: 43.979 ps (at most 60), u_decoder.bank_data[93]$_DFF_P_/CLK
    PASS  port_skew/func/SS/clk: 0.021428 ns (at most 0.04715)
    SIGNOFF PASS tmu_slice: 27 passed

The mutation check passes its bars (76.7% of all mutants and 85.0% of
control mutants caught by the design's own bench). It names four survivors:
``hold_open`` stuck at 0 in the clock gates of ``u_tags.g_entry[6]``,
``u_tags.g_entry[1]`` and ``u_decoder.u_buffer.g_line[4]``, and
``u_luma.read_enable`` stuck at 1 in bank 0's SRAM enable. They are of the
kinds that record ``mutants_1`` lists as survivors left (gates not needed
open in reset, and luma bank 0 enabled on idle cycles).

3 Views for the top
===================

The abstract LEF of the final slice is the same as that of the routed slice
before its ECO. The mean register clock arrival that the timing views carry
moved from 241.8 to 242.5 ps at SS, 184.3 to 184.9 ps at TT and 150.9 to
151.5 ps at FF between the two.

Not run here: the slice's flat timing and clock tree figures, which follow
the top's run.
