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
routing removes the ECO rounds' list of DRT-1231 cells), records in
``runs/`` (``runs/signoff.csv`` among them), the README and
``signoff/pending``. The stopped round ran again from its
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
and 10,109 nets. Its first attempt stopped on DRT-1231 at
``u_apb_bridge_clk.core_error`` after 2,082 s; the second, with that
cell's neighbourhood freed too (8,354 cells, 10,759 nets), passed in
2,630 s with 0 routing violations (run ``top_route_7``'s passing attempt,
which also freed the cells around the three old names, freed 9,349 cells
and 11,698 nets).

Round 2 started from setup +11.0 ps and hold +5.9 ps (run ``top_route_7``:
+10.1 and +5.6 ps), with nothing else to repair, and added 73 hold buffers
(there 88), freeing 2,858 cells and 4,081 nets. Its first attempt stopped
on DRT-1231 at the SI pin of ``u_request_queue.g_entry[1].entry_data[29]``
after 2,015 s, the cell of run ``top_route_7``'s round 2; the second
(4,202 cells, 5,431 nets) passed in 2,232 s with 0 routing violations.

Round 3 started from setup +5.6 ps, hold +5.9 ps and one boundary endpoint
under 40 ps, worked on three setup endpoints (one cell sized up, one
given a faster Vt), added 27 hold buffers under
its 15 ps setup margin and cleared the boundary endpoint, and rerouted
4,518 nets (3,537 cells) with 0 routing violations and no DRT-1231, in
2,130 s. Round 4 started from setup -47.7 ps and hold +5.5 ps: as in run
``top_route_7``'s round 3, the hold cells of the round before cost the
``req_data`` paths their setup slack once routed. The worst path ran from
``req_data[51]`` through ``hold7511``, an HB4xp67 that round 3 had put
where it drove four request-queue entries (12.0 fF, 285 ps slew, 290 ps
of delay; read from the round-3 database and its extraction in a session
of its own, not kept). Round 4's slew repair found 82 slew violations in
its own reading (sta's count at the start was 0), resized two cells and
added one buffer; ``hold7511`` is a BUFx2 in the final netlist, and the
setup repair that followed found no violation. The round then added 20
hold buffers, freed 3,384 cells and 4,234 nets and rerouted them with 0
routing violations in 2,067 s. The finish took 124 s.

5 Sign-off
==========

The slice's whole run (``signoff run signoff/tmu_slice.toml -j 6``) ended
in ``SIGNOFF PASS tmu_slice: 27 passed``, and the top's (``signoff run
signoff/ketou_tmu.toml -j 8``, 16 minutes) in:

::

    PASS  slack        42 of 42 items passed, 82 s
    PASS  ir           3 of 3 items passed, 459 s
    PASS  drc          3 of 3 items passed, 947 s
            note: 115097 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 972 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS ketou_tmu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

In the clone's folder sign-off found no locked limits beside the
repository, so its lock check compared nothing and was not applicable
there; run alone in the working checkout at the same files (``--only
lock``) it passes, 2 of 2. The record check compared this run's figures
with ``runs/signoff.csv`` (written by run ``top_route_7``) and found every
one within its tolerance.

==========================  ==================================================
Figure                      Value
==========================  ==================================================
setup slack, func           +8.9 ps SS (``req_data[90]`` into the request
                            queue), +133.6 ps TT, +199.2 ps FF
hold slack, func            +8.8 ps SS, +9.6 ps TT, +7.2 ps FF
                            (``req_data[13]`` into the request queue)
shift mode                  setup +213.9 ps SS, hold +7.2 ps FF
port skew (clk)             39.0 ps at SS (limit 47.2)
clock-pin slew at TT        42.6 ps (limit 60)
IR drop                     VDD 1.35% (at u_slice1), VSS 1.13%,
                            VDD_SENSE 0.24%
power (workload)            232.5 mW
cells, cell area, wire      28,869 placed, 4,497.6 um2, 299,262 um
mutants                     93.3% (control 95.0%)
DRC                         0 beyond 115,097 stock markers
==========================  ==================================================

Against run ``top_route_7``: setup 1.2 ps less at SS, hold 1.0 ps less
at FF, 14 more cells; the same mutant figures. The final top holds 2,130
SLVT cells (7.4%).

.. image:: ../doc/images/ketou_tmu_final_clean_rebuild_1.png

The final top of this run (``make -f flow/top.mk final-picture-top`` in
the clone): as in run ``top_route_7``.

6 Project checks
================

``make signoff`` went on to the project's checks: the slice's and the
top's floorplan checks pass (channel 5.3 um, no cell in the sensor's halo,
M1 to M5 blocked over it, ``VDD_SENSE`` alone), the four-state check
passes, and the scan shift simulation passes every chain of both levels
with 0 mismatches (top: 9 chains, 2,447 to 2,452 flops in chains 0 to 7
and 62 in chain 8). Clock tree: top insertion 431.3 ps and skew 157.8 ps
at SS, 322.9 and 120.3 ps at TT, 261.4 and 98.5 ps at FF, clock-pin slew
52.5 ps at TT (header SRAM clock); the slice's figures are those of run
``slice_route_5``.

Flat timing, the last step, failed, so ``make signoff`` ended with exit
status 2 after 4 h 54 min (the part after the stop; the part before it
took 1 h 40 min through the first attempt of the slice's ECO round 2). The
clone's flat timing was still the one of commit ``3a77dca``, which times
against the flat netlist's reference register alone. The clone was then
brought to commit ``64f2d34`` (the flat timing script and records only)
and ``make flat-timing`` ran again in it:

==============  =====================================  =======  ======  ======
Mode, corner    Reference of ``clk``                   Setup    Hold    Result
==============  =====================================  =======  ======  ======
func SS, flat   ``u_slice2/u_luma_quad.quad[23]``      +12.2    -8.4    FAIL
func SS, s/o    ``u_register_bank...count_high[9]``    +8.9     +8.8    PASS
func FF, flat   ``u_slice2/u_decoder...stored[181]``   +190.8   -1.3    FAIL
func FF, s/o    ``u_fill_engine.request_address[40]``  +199.2   +7.2    PASS
shift SS, flat  ``u_fill_engine.request_address[46]``  +213.9   +29.3   PASS
shift SS, s/o   ``u_register_bank...count_high[9]``    +213.9   +30.0   PASS
shift FF, flat  ``u_fill_engine.credits[14]``          +585.8   +10.1   PASS
shift FF, s/o   ``u_fill_engine.request_address[40]``  +585.8   +10.1   PASS
==============  =====================================  =======  ======  ======

(flat: the register nearest the mean over the flat netlist; s/o: the one
that the sign-off run chose over the top's own registers.) Func mode fails
on port hold against the flat netlist's reference alone: ``req_data[63]``
at SS and ``req_data[13]`` at FF into the request queue, the endpoints of
sign-off's worst hold, which against sign-off's reference read +8.8 and
+7.2 ps here as in sign-off. Boundary hold keeps at least 84.3 ps at SS and
29.9 ps at FF (slice 2) in func mode, over the 25 ps margin.

7 Still open
============

Port hold in flat timing against the flat netlist's reference register
(listed in the README).
