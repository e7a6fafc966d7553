================================
Run mutants_1: mutation testing
================================

1 Setup
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
runs the benches on each (``signoff run signoff/NAME.toml --only mutants``).
The bars are 26 of 30 and 14 of 20. The top is tested by the top-level bench
alone. The slice is tested through the top's bench and, after this run, by its
own bench at the slice's ports (``tb/tmu_slice_tb.sv``).

2 Result
========

The first runs missed the bar over all modules at both levels. Each survivor
got a better test, and the design and the draw were left as they were.

The following table gives the caught counts before and after.

=========  ===========  ============  ===========  ============
Level      All, before  All, after    Control, b.  Control, a.
=========  ===========  ============  ===========  ============
ketou_tmu  24 of 30     28 of 30      18 of 20     19 of 20
tmu_slice  23 of 30     28 of 30      17 of 20     18 of 20
=========  ===========  ============  ===========  ============

3 Tests added
=============

The following table lists the survivors that the new tests catch.

==================================================  ==========================================
Survivor                                            Test that catches it
==================================================  ==========================================
a tag entry's error bit stuck (two slots)           every slot of every slice filled with an
                                                    erroneous tile and sampled again (fills)
``apb_psel`` stuck at 1                             another target's transfer on a shared APB
                                                    bus, PENABLE high with PSEL low (registers)
one bit of the throttle count inverted              exact sample spacing at even intervals
                                                    such as 2, 100 and 200 (sensor)
a request-queue entry clocked on the falling edge   request data that settles late in the
                                                    low phase (workload)
``lr_seq``, ``qd_seq``, quad valid, outputs in      the slice bench, which reads every slice
reset                                               output in every cycle
==================================================  ==========================================

4 Survivors left
================

Five survivors change no output under any legal input. They are listed here
as weaknesses of the RTL, since each marks logic that serves no function at
the ports.

- The top zeroes the luma lane past the frame's last column, whose weight is
  always 0 there.
- Slice 1 reads its chroma register file when its chroma plane is not present,
  and nothing uses the data.
- The fill engine qualifies its header-cache write by the header-wait state,
  which is the only state in which a header line can arrive.
- Two tag-entry key gates and one payload-line gate are not needed open in
  reset, because the matching valid bit or line count is reset.
- Luma bank 0 is enabled on idle cycles in one mutant, which changes only the
  held quad data after a reset.
