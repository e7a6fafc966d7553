=================================================
Run top_route_3: top on slice_route_3, unfinished
=================================================

1 Setup
=======

The top was built from synthesis (``make -f flow/top.mk final-top``, 8
threads, commit ``f9a85db``) on the views of run ``slice_route_3``, with the
fixes for the misses of run ``top_route_2``:

- M8 and M9 straps of 1.8 um at a 6 um pitch, and bumps on a 40 um grid for
  each rail with VSS offset by half a pitch (36 VSS, 24 VDD and the
  VDD_SENSE bump). Each bump is a 16 um pad, given to sign-off as points on
  the M9 straps of its net under it (``signoff/ketou_tmu.bumps.toml``).
- One useful-skew buffer at ``u_output_fifo.sample`` in place of two.
- The clock gates' delay chains built again at the stage delay that they
  showed, so that no gated group lands a stage late.
- A boundary hold margin of 30 ps, and in the ECO rounds a smaller delay cell
  for each HB cell on a setup path while its hold slack stays over 12 ps.

The run was stopped during ECO round 1, so it has no final database and
no sign-off.

2 Result so far
===============

The following table gives the flow's figures at each stage (ps; hold is the
worst of all endpoints, the slice columns are boundary hold).

==================  ========  ========  =======  =======  ===========  ============  =======
Stage               Time      WNS SS    TNS SS   Hold FF  Slice in FF  Slice out FF  Skew SS
==================  ========  ========  =======  =======  ===========  ============  =======
clock tree          271 s     +9.7      0.0      +4.5     65.9         60.0          66.5
global route        (route)   -28.5     -1238.4  -2.4     82.7         31.3          116.2
detailed route      (route)   -38.3     -389.3   -0.3     73.5         39.6          99.1
==================  ========  ========  =======  =======  ===========  ============  =======

Detailed routing took 59.7 minutes and ended with 0 violations and 0
antenna violations. The Cr and Cb filters' gated groups now land 11 ps ahead
of the ungated registers at the clock tree (24 ps behind in run
``top_route_2``), and the sample register's mean arrival is 36.0 ps after the
registers' mean, against 53.5 ps with two buffers. The worst routed paths are
again into ``u_request_queue.issue_data`` (-38.3 ps) and into
``u_output_fifo.sample[29]`` (-29.6 ps). ECO round 1 started from 16 slew
misses and 10 clock pins over 60 ps (the header cache's ``sweep_index`` and
``fl_key`` registers at 109 ps).

Not reached: the ECO rounds, the final database, the GDS and every sign-off
check of this run. The bump map has not yet been through sign-off's ir check.
