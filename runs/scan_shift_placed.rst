==========================================
Run scan_shift_placed: chains at placement
==========================================

1 Setup
=======

``scripts/scan_shift.sh`` traces every chain of the placed slice and top from
``scan_out`` back to ``scan_in``, writes each level's netlist and shifts random
patterns through every chain in Verilator, with ``scan_en`` and ``test_mode``
at 1 and both clocks at 10 ns. Cell models come from the kit's TT Liberty at
run time. Top chains 0 to 7 run through the four slices' own netlists.

2 Result
========

Every chain shifted its pattern out with no mismatch. The following table gives
the chain lengths, with the number of inversions along each chain (the scan
flip-flop has only an inverting output).

=======  ====================  ======================================
Chain    Slice (inversions)    Top (inversions), own + 4 x slice
=======  ====================  ======================================
0        468 (0)               2,447 (1) = 575 + 4 x 468
1 to 3   469 (1)               2,452 (0) = 576 + 4 x 469
4        468 (0)               2,448 (0) = 576 + 4 x 468
5 to 7   469 (1)               2,452 (0) = 576 + 4 x 469
8        .                     62 (0), the ``pclk`` flip-flops
=======  ====================  ======================================

The slice's 3,750 flip-flops are all scanned. Of the top's 4,673, only the four
asynchronous stages of the two reset synchronizers are left out. The run took
140 s on 4 threads, most of it in the Verilator build of the top.

3 Seen to fail
==============

A copy of the slice netlist with one SI connection cut gave 243 mismatches on
chain 1 and exit 1. Two swapped SI connections gave mismatches on chains 2 and
4. Database copies with a cut, a swapped chain and a chain ending on a
synchronizer's first stage each failed the trace with a message.

4 Not checked
=============

The simulation has no delays, so shift timing is left to sign-off's shift
mode. The final, routed databases were not simulated yet.
