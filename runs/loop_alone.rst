=====================================
Run loop_alone: pointer loop at SS
=====================================

1 Purpose
=========

The tile decoder's bit-pointer loop cannot be pipelined and was expected to be
the slice's critical path. It was synthesized alone, before the rest of the
slice, to learn whether it closes at 943 ps with margin for scan, wires and
the clock tree.

2 Setup
=======

The loop (``tmu_bit_pointer``) sits in a harness that registers every port,
so every path is register to register. Yosys with the ORFS speed script of ABC
mapped it to the LVT SS library, and OpenROAD repaired fanout with the
platform's wire estimate. The clock is 943 ps with 28 ps of setup uncertainty
and a 5% late derate. The run is ``flow/loop/run.sh``.

3 Result
========

The loop meets with 329 ps to spare. Its worst path runs from the pointer
register through the width extract and the pointer add into the enable of the
window's clock gate.

::

    0.0 ^ _3666_/CLK (DFFHQx4_ASAP7_75t_L)
   78.7 ^ _3666_/Q (DFFHQx4_ASAP7_75t_L)
  169.6 ^ _2988_/Y (BUFx3_ASAP7_75t_L)
  ...   eleven gates of extract, clamp and add
  540.0 ^ u_loop.u_gate_high.u_icg/ENA (ICGx2_ASAP7_75t_L)
  869.1   data required time
  329.0   slack (MET)

The following table compares the loop with the whole slice synthesized the
same way.

=====================  ======  ================
Netlist                Cells   Worst slack (ps)
=====================  ======  ================
Loop in its harness     2,910            +329.0
Slice, width 16        19,151            +255.6
Slice, width 8         17,216            +197.1
=====================  ======  ================

4 Decision
==========

The loop keeps its single-cycle form with a one-line window shift.
``DECODE_WIDTH`` stays at 16, because width 8 saves only 1,935 cells and the
slice is already below its planned 24,000 cells.

5 Not checked
=============

The flip-flops here are the plain ``DFFHQx4`` cells, without scan, and no wire
was placed. Scan costs about 18 ps a path on this kit. The whole-slice figures
come from the same scripts, not from the ORFS synthesis that the flow uses.
