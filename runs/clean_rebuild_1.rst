=====================================================================
Run clean_rebuild_1: make signoff from a clean checkout, both levels
=====================================================================

1 Setup
=======

``make signoff`` was run in a fresh clone of the repository, in a folder
of its own outside the working checkout, with an empty ``build/``. It was
started at commit ``2227f3f`` and stopped during the slice's ECO round 2,
to free the cores for other runs. The clone was then brought to commit
``3a77dca`` by a fast-forward, and ``make signoff`` was run again in the
same folder, going on from the stages already built. The fast-forward
changed no input of a built stage: it changed the ``signoff`` target of
the Makefile (the slice's ECO, GDS, views and whole run now go side by side
with the top's synthesis to routing), the top's routing recipe (a new
routing removes the ECO rounds' list of DRT-1231 cells), records, the
README and ``signoff/pending``. The stopped round ran again from its
start; its list of DRT-1231 cells held the one name that its first
attempt had written, so the new run's first attempt was the old run's
second.

Thread counts as in the Makefile: the slice 6, the top 8, the slice's whole
run 6 checks at a time and the top's 8.

2 Reproduction
==============

Every slice database is the same, byte for byte, as in run
``slice_route_5`` (``4_cts``, ``5_route``, ``5_eco1``, ``5_eco`` and
``final.odb``); ``final.gds`` differs from it only in the write dates of
its 159 structure headers (1,272 bytes). The top's databases from
synthesis to routing (``synth`` to ``routed.odb``) are the same, byte for
byte, as in run ``top_route_7``. The top's ECO rounds differ from run
``top_route_7``, whose rounds also read three DRT-1231 names of run
``top_route_6``; this run's rounds read only their own.

3 Slice
=======

The slice's ECO round 2 passed on the attempt that freed the nets around
``u_decoder.u_pointer.line_high[29]``, as in run ``slice_route_5``, and
the slice's whole run ended in ``SIGNOFF PASS tmu_slice: 27 passed``.

4 Top ECO rounds
================

Round 1 started from the same figures as in run ``top_route_7`` (a chain
ending on a synchronizer stage, the tie net ``_22127_``, 29 slew misses, 10
clock pins, setup -12.8 ps, hold +1.3 ps, no boundary endpoint under 40
ps) and made the same repairs, with 730 hold buffers; it freed 7,527 cells
and 10,109 nets, where run ``top_route_7``'s first attempt freed more
around the three old names. Its first attempt stopped on DRT-1231 at
``u_apb_bridge_clk.core_error`` after 2,082 s; the second, with that
cell's neighbourhood freed too (8,354 cells, 10,759 nets), passed in
2,630 s with 0 routing violations.

Round 2 started from setup +11.0 ps and hold +5.9 ps (run ``top_route_7``:
+10.1 and +5.6 ps), with nothing else to repair, and added 73 hold buffers
(there 88), freeing 2,858 cells and 4,081 nets. Its first attempt stopped
on DRT-1231 at the SI pin of ``u_request_queue.g_entry[1].entry_data[29]``
after 2,015 s, the cell of run ``top_route_7``'s round 2.
