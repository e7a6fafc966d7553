==================================================================
Run clean_rebuild_5: make signoff in one go from a clean checkout
==================================================================

1 Setup
=======

``make signoff`` was run once, in one go, in a fresh clone of commit
``a132f39`` in a folder of its own outside the working checkout, with an
empty ``build/``. Thread counts are those of the Makefile: the slice 6, the
top 8, the slice's whole run 6 checks at a time and the top's 8. This build
is release 1.1.

The command exited 0 after 16,130 s (4 h 29 min). It ran with no stop and
no resume: the Tcl structure check, both levels from synthesis to GDS,
both whole sign-off runs, the project's checks and ``make handoff``.

An earlier start of the same command at commit ``dd8bf99`` stopped after
56 minutes, when the slice's ECO round 1 read a script with a pasted
duplicate block (``invalid command name "}"``); commit ``5ca15ef`` removed
the block and added the structure check that now runs first.

Other work on the machine during the run, which lengthened the stages it
overlapped: the completion of run ``candidate_1``'s top (its ECO round 1 to
``make handoff``, six threads, its record section 8) from the start to
about minute 141, short OpenROAD probes of two to four threads, and, once
each level's whole run had passed, that level's release run and a
recording run in the working checkout (section 6).

2 Stage times
=============

Minutes from the start of ``make signoff``, from ``scripts/stage_times.py``
on the build (each stage's log from its creation to its last write).

===========================================  ======  ======  =======
Stage                                        Start   End     Minutes
===========================================  ======  ======  =======
slice synthesis to clock tree                0.0     4.2     4.2
slice routing                                4.2     45.4    41.2
slice routed views, max and min              45.4    47.4    2.0
top synthesis to clock tree                  47.2    59.5    12.3
top routing                                  59.5    135.6   76.1
slice ECO round 1, with its check            48.3    95.0    46.7
slice ECO round 2, with its check            95.0    137.9   42.9
slice finish and final views                 137.9   141.2   3.3
slice whole run (beside the top's ECO)       141.2   155.8   14.6
top ECO round 1, with its check              141.3   193.5   52.2
top ECO round 2 (nothing to repair)          193.5   197.4   3.9
top finish                                   197.4   201.1   3.7
top whole run                                201.1   227.5   26.4
project checks                               227.5   258.4   30.9
``make handoff``                             258.4   268.8   10.4
===========================================  ======  ======  =======

The critical path runs through the slice's routing (41.2 minutes), its
two ECO rounds (89.6 minutes, no retry), its finish and final views, the
top's ECO round 1 (52.2 minutes, no retry), round 2 and the finish (7.6
minutes), the top's whole run (26.4 minutes), the project's checks (30.9
minutes, against 16.0 with ``make handoff`` in run ``clean_rebuild_4``:
the slice view check and the slice pin table are new) and ``make
handoff`` (10.4 minutes). Neither level's ECO stopped on DRT-1231: the
slice's round 2 rerouted 14 kept nets cut inside their own pins and the
top's round 1 rerouted 18. The ECO rounds and the top's routing took
longer than in run ``clean_rebuild_4`` (slice rounds 89.6 against 84.0
minutes with a retry there; top routing 76.1 against 50.1), with the work
of section 1 beside them; the whole stays inside 5 hours.

3 Reproduction
==============

The top's routed and final databases are the same files, byte for byte, as
those of run ``candidate_1`` (MD5 ``7d33f994f25b47d0cb88e7892c129389``
routed, ``8bb2a5285d56ec907458202b5d86161e`` final), whose top was routed
on the same routed slice views and whose ECO ran the same script. The
slice's final database differs from that run's (MD5
``4137009acfe1588fe4aef99312424969`` here), since its round 2 there ran
the ECO script without the rerouting of cut nets.

4 Sign-off
==========

The slice's whole run:

::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       14 of 14 items passed, 0 s
    figures: synth_cells=19973 die_area_um2=9752.1 core_area_um2=9325.8 cell_area_um2=3372
             ... power_mw=56.694 period_ns=0.943 setup_slack_ns=0.005664 hold_slack_ns=0.003825 ...
    SIGNOFF PASS tmu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's whole run:

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    figures: ... synth_cells=24106 die_area_um2=52732 core_area_um2=51768 cell_area_um2=4590.7
             wire_length_um=3.0239e+05 power_mw=249.2 period_ns=0.943
             setup_slack_ns=0.012625 hold_slack_ns=0.008748 ...
    SIGNOFF PASS ketou_tmu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The final slice and the final top (``scripts/layout_picture.py`` on the
final DEF files of this build):

.. image:: ../doc/images/tmu_slice_final_clean_rebuild_5.png

.. image:: ../doc/images/ketou_tmu_final_clean_rebuild_5.png

The lock check is not applicable in the clone, which has no locked limits
beside it; the release runs of section 6 compare them.

==========================  ===================  ====================
Figure                      ``clean_rebuild_4``  This run
==========================  ===================  ====================
slice setup, hold           +14.3 ps SS,         +5.7 ps SS,
                            +9.2 ps FF           +3.8 ps FF
slice IR drop               VDD 0.393%,          VDD 0.393%,
                            VSS 0.376%           VSS 0.376%
slice port skew, slew       21.4 ps SS,          20.6 ps SS,
                            44.0 ps at TT        53.0 ps at TT
slice power (SS)            56.72 mW             56.69 mW
slice cells, final layout   25,088               25,005
slice mutants               28 of 30, 18 of 20   28 of 30, 18 of 20
top setup, hold             +14.9 ps SS,         +12.6 ps SS,
                            +9.6 ps FF           +8.7 ps FF
top port skew, clock slew   43.1 ps SS,          41.3 ps SS,
                            36.1 ps at TT        50.5 ps at TT
top IR drop                 VDD 1.452%,          VDD 1.452%,
                            VSS 1.188%,          VSS 0.974%,
                            ``VDD_SENSE`` 0.237%  ``VDD_SENSE`` 0.237%
top power (workload)        249.1 mW             249.2 mW
top mutants                 28 of 30, 19 of 20   28 of 30, 19 of 20
top cells, cell area        29,360, 4,549.6 um2  29,855, 4,590.7 um2
top wire length             301,436 um           302,388 um
==========================  ===================  ====================

The slice's worst hold is the output hold of ``qd_cb[0]`` at FF
(+3.8 ps), against the new minimum budget that holds the data outputs
60 ps after the reference edge (interface specification, section 10);
its worst hold inside the slice is +7.7 ps at FF. Its worst setup path
runs from ``rst_n`` to a tag entry's clock gate
(``u_tags.g_entry[6].u_gate.u_icg/ENA``, +5.7 ps); why it fell from
+14.3 ps was not traced. The top's worst setup path is internal
(``u_issue_control.miss_mask[3]`` to ``u_request_queue.issue_data[76]``)
and so is its worst hold (``entry_data[18]`` to ``issue_data[18]`` in the
request queue, +8.7 ps at FF).

5 Project checks and hand-off
=============================

Every project check that ``make signoff`` runs passed:

- Tcl structure: 54 files, 0 failures;
- floorplans of both levels (the top with the copies in R0 and MX, a
  5.3 um channel, no cell in the sensor's halo and ``VDD_SENSE`` joined to
  ``u_sensor`` alone);
- four-state reset: pass in all three orders;
- scan shift through every chain of both final netlists: slice 8 chains,
  954 shift cycles; top 9 chains, 4,920 shift cycles; 0 mismatches (the
  chains of the integration notes, section 6.3, unchanged);
- clock tree: top insertion 403.6 ps and skew 139.3 ps at SS, clock-pin
  slew 50.5 ps at TT at ``u_return_crossbar.chroma_weight[34]``; slice
  294.0 ps and 115.9 ps, 53.0 ps at ``u_decoder.bank_data[97]``;
- flat timing, both modes, SS and FF, against both reference registers:
  pass, with no budget miss at any slice pin; func setup +12.6 ps SS, hold
  +8.7 ps FF; reference spread +0.0 ps SS and +1.9 ps FF; boundary hold at
  least 108.6 ps SS and 46.6 ps FF; the copies' table: R0 setup +202.5 ps
  SS, hold +46.6 ps FF; MX +159.7 ps and +56.4 ps; per-copy VDD drop R0
  9.15 mV, MX 8.95 mV; worst budget margins +17.5 ps (output minimum,
  ``u_slice0`` ``lr_*`` at FF) and +41.2 ps (``u_slice3`` ``scan_out``
  at SS);
- sensor: CODE setup +583.6 ps SS, hold +206.3 ps FF; CODE_VALID
  +459.4 ps, +235.0 ps; TRIM +387.5 ps SS, hold +35.8 ps FF; ``ALARM``
  under its 943 ps bound +894.9 ps SS and +918.0 ps FF; 0 cells and 0 M1
  to M5 shapes in the halo; ``VDD_SENSE`` 0.237%;
- the slice's views against the routed slice, both modes, SS and FF:
  largest difference 0.8 ps (``fs_*`` output hold, func SS; tolerance
  2 ps);
- the slice pin table (section 7);
- hand-off: 39 files in ``build/handoff/MANIFEST.txt``; the model pairs in
  their register wrapper against the routed top, both modes, SS and FF:
  largest difference 1.8 ps (``req_*`` output hold, func SS; tolerance
  3 ps); the hand-off SDC against sign-off's effective SDC, every port:
  largest difference 0.0001 ps (tolerance 0.002 ps).

6 Release runs and the record
=============================

``signoff run --release`` ran on this run's build at commit ``a132f39``'s
files in the working checkout, with ``build/`` linking to this run's level
folders, the slice first and then the top:

- ``SIGNOFF PASS tmu_slice: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults`` (lock: 0 of 2 locked files missing or changed;
  mutants 28 of 30 with one set aside, 18 of 20; record 14 of 14);
- ``SIGNOFF PASS ketou_tmu: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults`` (mutants 28 of 30, 19 of 20; levels reading the
  slice's release run beside it; record 28 of 28).

``signoff run --release`` refuses ``--record`` ("CI and releases compare
figures with the record; write it in a run of your own"). The record was
therefore renewed in runs of their own on the same build with ``--only
size,placement,routing,power,slack,constrained,exceptions --record``, the
checks whose figures ``runs/signoff.csv`` holds, bench aside: ``SIGNOFF PARTIAL`` with 7 checks passed at each level, as ``--only``
gives. The slice's rows changed in setup slack (0.014347 to 0.005664 ns),
hold slack (0.009208 to 0.003825 ns), power, cell area and wire length;
the top's in setup slack (0.014942 to 0.012625 ns), hold slack (0.009562
to 0.008748 ns), power, cell area and wire length; the others are
unchanged. The bench rows stay those of run ``clean_rebuild_2``, from the
same RTL.

7 Slice pins: views and flat
============================

``scripts/slice_pin_slacks.sh`` on this build, worst over the four copies
in func mode by port group. "Sign-off" is the top's sign-off, which reads
the slice's max view only; "views" adds the slice's min views; "flat" is
the flat netlist with both levels' parasitics.

======  ============  ======  ========  ======  ======  ==================
Corner  Group         Check   Sign-off  Views   Flat    Flat - views
======  ============  ======  ========  ======  ======  ==================
SS      ``lk_*``      setup   364.2     364.2   326.4   -57.0 to -37.6
SS      ``fl_*``      setup   248.4     248.4   202.5   -54.5 to -31.8
SS      ``fl_*``      hold    128.7     128.7   118.9   -9.8 to +2.4
SS      ``rst_n``     hold    181.8     181.8   168.6   -16.2 to -13.2
SS      ``qd_*``      setup   264.7     264.7   262.4   -2.5 to -1.9
SS      ``qd_*``      hold    119.7     106.2   108.6   +1.5 to +2.7
SS      ``lr_*``      hold    166.7     152.9   156.3   +3.1 to +3.9
FF      ``fl_*``      hold    70.1      70.1    64.1    -6.0 to +5.0
FF      ``qd_*``      hold    52.9      45.8    46.6    +0.5 to +1.4
FF      ``scan_out``  hold    63.2      56.0    56.2    +0.2 to +7.7
======  ============  ======  ========  ======  ======  ==================

At the data outputs (``lr_*``, ``qd_*``, ``fs_*``) the views agree with
flat within 5 ps in every copy, mode and corner (the script's flag is at
3 ps, so some rows are flagged at 3.1 to 4.9 ps); sign-off, which reads the
max view alone, reads their hold 11.4 to 14.0 ps too good at SS and 5.9
to 7.2 ps at FF. The inputs differ more: flat reads 15.4 to 59.0 ps less
setup than the views (25.6 to 59.0 ps at SS), and input hold differs by
-16.2 to +11.5 ps. The views' input checks are single figures written with
ideal drive and without the 5% derates, and the slews at the slice pins
now stay under the 320 ps limit (the worst pin of the top reads 270.7 ps
at SS). The ``scan_in`` and ``scan_out`` rows between copies hold the
same chain links seen from both sides, so they carry the input gap too
(``scan_out`` setup down to -59.0 ps). Flat timing passes with every
budget met, so none of these differences hides a miss in this build; they
stay listed under the README's Open items.

8 Not done
==========

- TT is not checked by the view checks, and there is no shift TT model.
- The slice's and the top's clock-pin slew at TT rose between the releases
  (section 4); the causes are not traced.
