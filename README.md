# Ketou-TMU

Ketou-TMU is the compressed-frame reference sampler of a mobile GPU's texture
unit. It lets shaders sample video-decoder reference frames that are stored as
losslessly compressed 16x16 tiles, and returns one bilinear-filtered Y, Cb and
Cr sample per cycle on cache hits. The block is implemented on ASAP7 at
1.06 GHz (943 ps) as a top level (`ketou_tmu`) with four hardened slices
(`tmu_slice`) in two mirrored pairs around a horizontal spine, 34 SRAMs and
the analog team's thermal sensor as a black box.

Both levels pass their whole sign-off runs, and one command rebuilds them
from a clean checkout (it then ends with an error at its last step, flat
timing; see Status). The slice: run `slice_route_5` (commit `0848302`),
built from synthesis in an empty folder, ends in `SIGNOFF PASS tmu_slice`,
with setup +14.3 ps at SS, hold +9.2 ps at FF and VDD drop 0.393%. The
top: run `top_route_7` (commit `2227f3f`, on the views of `slice_route_5`,
with twelve M7 straps in every 10.8 um over each slice) reached GDS after
four ECO rounds and ended in `SIGNOFF PASS ketou_tmu`. Then `make signoff`
in a fresh clone (run `clean_rebuild_1`, commit `3a77dca`) rebuilt the
slice's databases byte for byte as in `slice_route_5` and the top's up to
routing byte for byte as in `top_route_7`; its top's ECO rounds differ, since those of
`top_route_7` had read a stale list, and its whole sign-off run ends in
`SIGNOFF PASS ketou_tmu` (29 checks pass): setup +8.9 ps at SS, hold
+7.2 ps at FF, port skew 39.0 ps, IR drop VDD 1.35% and VSS 1.13%, DRC
and LVS clean. That run's top is the one of record below. On its layout
the scan shift simulation passes every chain and boundary hold in flat
timing keeps at least 29.9 ps (R9: 25); flat timing's func mode still fails
on port hold against a reference register chosen over the flat netlist
(see Status).
The figures in this file come from the runs that they name; the README's
own text is as of the commit that last changed it.

![Routed slice](doc/images/tmu_slice_routed.png)

The routed slice of run `slice_route_5`: the eight SRAMs along the north edge
and the decoder and read path below them.

![Final top](doc/images/ketou_tmu_final_clean_rebuild_1.png)

The final top of run `clean_rebuild_1`: the four slices as their abstracts, two
mirrored pairs around the spine, with the header SRAMs at the spine's west
end and the sensor in its keep-out.

## Targets and results

Figures come from the runs named in the last column, at the commits that the
run table (`runs/README.rst`) gives; bench figures are at the latest commit,
whose `make check` gives them again. Every figure that involves the SRAMs
rests on their typical-only models, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943 ps, WNS >= 0 | slice +14.3 ps; top +8.9 ps | `slice_route_5`, `clean_rebuild_1` |
| Hold, every corner | >= 0 | slice +9.2 ps at FF; top +7.2 ps at FF | same |
| Hit throughput | 1 sample per cycle | 1.000 | bench run `workload` |
| Hit latency | <= 11 cycles | 9 | bench run `workload` |
| Cells per slice, as placed | about 24,000 | 25,088 routed (19,642 placed) | `slice_route_5` |
| Top's own cells, as placed | about 17,000 | 24,513 placed, 28,869 in the final layout (over, see `top_place_1`) | `clean_rebuild_1` |
| Slice utilization | 56% start | 56.0% placed, 61.3% routed | `slice_route_5` |
| SLVT share | <= 32% of cells | slice 12.4% routed; top 7.4% in the final layout | `slice_route_5`, `clean_rebuild_1` |
| Channel between slice columns | <= 10 um | 5.3 um | `top_route_6` (placed) |
| Static IR drop | <= 2% per rail (0.5% slice, 1.5% top) | slice 0.393% VDD, 0.375% VSS; top VDD 1.35%, VSS 1.13% | `slice_route_5`, `clean_rebuild_1` |
| Clock-pin slew at TT | <= 60 ps | slice 44.0 ps; top 42.6 ps | same |
| DRC and LVS | clean | slice and top: 0 DRC beyond stock markers, LVS pass | same |
| Pointer loop alone | closes at 943 ps | +329 ps | `loop_alone` |

## Status

RTL freeze: **declared at commit `33094d9`**. From it on, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. The basis: the slice's whole sign-off on today's RTL passes (run
`slice_route_5`: rtl, equiv, gatesim, bench, coverage and mutants among its
27 checks), and sign-off's `rtl` check passes 6 of 6 items on the top
synthesized from today's RTL (a probe with `synth.odb` as the layout). The
last change, `33094d9`, keeps the fill engine's `state` and `fill_slice` in
binary (`fsm_encoding = "none"`) and the four slice reset copies and
`rd_ready_q` apart, since synthesis had re-encoded and merged them, so that
the top's RTL comparison of run `top_route_2` could not pair registers (a
Verilator co-simulation of that RTL against its `synth.v` had found no
output difference). The routed top's whole run on this RTL (run
`top_route_6`) passes the RTL comparison, equivalence and gate-level
simulation, and none of its misses calls for an RTL change. The slices' assertions wait for a 16-bit key that reset writes
(commit `3ac4a42`); the key has no load, but the assertion code reaches the
mapper, so today's slice synthesizes to 19,973 cells, against the 20,152 of
the older netlist of runs `slice_route_3` and `slice_route_4` (same 3,750
flip-flops). Coverage (90% of lines and branches) runs in CI at both levels.

Closed:
- Specification, interface, design review and integration notes in `doc/`.
- Python reference model with hand-worked cases (`model/`, `tests/`).
- Full RTL of both levels in `rtl/`, at full size: four slices and all 34
  SRAMs.
- Self-checking testbench in `tb/`: eleven runs pass on the RTL at both levels,
  with 1.000 samples per cycle and a hit latency of 9 cycles. Coverage passes
  at both levels, in CI. Mutation testing catches 28 of 30 at both levels.
- Four-state reset check (`scripts/four_state.sh`).
- Sensor LEF, Liberty (SS, TT, FF) and model, SRAM simulation models.
- Constraints for both levels in both modes (`constraints/`).
- Flow from synthesis (OpenROAD-flow-scripts) through the project's own
  floorplan, scan swap and stitch, power grid, placement, clock tree, routing,
  scripted ECO rounds (two in the slice, four in the top), fill, GDS and
  views, each stage saving a database.
  A gate stops a stage on unmatched constraints, unconstrained endpoints,
  illegal macros and unconnected supplies.
- Early sign-off passes at both levels on the placed databases, and both
  floorplan checks pass (they hold the die and core to the plan's area).
- The slice's whole sign-off (run `slice_route_5`, from synthesis in an
  empty folder): `SIGNOFF PASS tmu_slice`, 27 checks pass and six are not
  applicable. Run `slice_route_4` had passed too, on the older netlist.
- The top's stages up to detailed routing read the views of the routed
  slice before its ECO (`make views-slice-routed`), so that the top's
  routing overlaps the slice's ECO; its ECO rounds and finish read the final
  views.
- Scan shift simulation through every chain of the final netlists of both
  levels (runs `top_route_7` and `clean_rebuild_1`: 9 top chains, 2,447 to 2,452 flops in chains 0
  to 7 through the four slices and 62 in chain 8, 0 mismatches) and of both
  placed levels (run `scan_shift_placed`).
- The top to GDS and its whole sign-off run at both levels: run
  `top_route_7` on the slice of run `slice_route_5` (`SIGNOFF PASS` at
  both), with `signoff/pending` empty.
- `make signoff` from a clean checkout (run `clean_rebuild_1`): in a fresh
  clone it rebuilt the slice (its databases byte for byte as in
  `slice_route_5`) and the
  top to GDS, ran both whole sign-off runs (`SIGNOFF PASS` at both) and the
  project's checks. It was stopped once, in the slice's ECO round 2, and
  went on in the same folder after a fast-forward that changed no input of
  a built stage; its record says what ran when. Its flat timing failed, as
  listed below, so the command ended with an error at that last step.
  Clock tree figures (`make clock-tree`): slice skew 116.4 ps and insertion
  292.8 ps at SS (run `slice_route_5`), top 157.8 ps and 431.3 ps (run
  `clean_rebuild_1`), clock-pin slew at TT 44.0 ps and 52.5 ps (earliest to
  latest register arrival, so wider than sign-off's skew figure). Flat
  timing (run `clean_rebuild_1`): boundary hold at least 29.9 ps at FF and
  84.3 ps at SS; shift mode passes.
- The top's ECO (flow/top/eco.tcl, four rounds) frees the nets around a
  cell that the router names in DRT-1231 and, in a round's last attempt,
  every net; keeps scan chains off synchronizer stages at their ends; gives
  each load of a slow tie net its own tie cell; moves a port register off
  its own clock buffer to a leaf at the mean arrival; and keeps 15 ps of
  setup in the hold repair of its last two rounds. Each came from a
  sign-off or router miss of run `top_route_6`.

Open:
- Flat timing (run `clean_rebuild_1`, final layout): func mode fails on
  port hold alone, -8.4 ps at SS and -1.3 ps at FF (`req_data[63]` and
  `req_data[13]` into the request queue), when the SDC's reference register
  is chosen over the flat netlist, where it is a slice's register. The
  check also times each mode and corner against the register that sign-off
  chose over the top's own registers, read from the sign-off run's
  effective SDC: func mode then passes with sign-off's own figures (setup
  +8.9 ps and hold +8.8 ps at SS, +199.2 and +7.2 ps at FF), so the miss
  comes from the reference alone (the same held in run `top_route_7`). The
  flat-reference sessions stay in the check, which therefore still fails.
  Boundary hold passes with the ECO's 40 ps margin (run `top_route_6`:
  21.4 ps out of slice 0 at FF). Shift mode passes.
- Cell counts against the estimates of the Ketou-TMU requirements (item 3,
  Throughput; estimates, not limits):
  slice 19,642 placed against about 24,000 (run `slice_route_5`), the top's
  own 24,513 placed against about 17,000 (runs `top_route_6`,
  `top_route_7` and `clean_rebuild_1`, the same placement).
- The top's hold repair can put a delay cell in front of several loads: in
  run `clean_rebuild_1` round 3 left an HB4xp67 on `req_data[51]` driving
  four request-queue entries (285 ps slew), setup -47.7 ps at SS; round 4's
  slew repair resized it, so the final layout passes, but a round with no
  round after it would keep such a cell (see its record).
- Three surviving mutants, which record `mutants_1` lists as changing no
  output under any legal input (sign-off's mutants check passes at 93.3%).

No sign-off check is open; `signoff/pending` has no row.

## Use

Tools: the installed `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make check` | the test command: model tests, four-state check, both benches, both placements with their checks, early sign-off |
| `make signoff` | rebuilds every level to GDS, runs the whole sign-off of each and the project's own checks (about six and a half hours on 15 cores, run `clean_rebuild_1`) |
| `make place-slice`, `make place-top` | build a level through detailed placement in `build/` |
| `make final-slice`, `make final-top` | build a level to its final database and GDS |
| `make views-slice` | the final slice's LEF and Liberty (SS, TT, FF, one session each), which the top's ECO, finish and sign-off read |
| `make views-slice-routed` | the same views of the routed slice before its ECO, which the top is synthesized, placed, clocked and routed with |
| `make clock-tree` | skew, insertion delay and clock-pin slew of both routed levels at SS, TT and FF |
| `make scan-shift` | shift simulation through every chain of both final netlists |
| `make flat-timing` | flat timing of the top with all four slices, both modes, SS and FF, from the whole sign-off runs, with the port budgets' reference register chosen over the flat netlist and with the one that the top's sign-off chose |
| `make picture-top` | the placed top's picture |
| `make -f flow/slice.mk check-slice` | floorplan and scan targets of the placed slice |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files: CI's by `make check`, the layouts, views, sign-off runs
and the project's checks on them by `make signoff`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/`, `tests/` | reference model, its cases and the bench vectors |
| `views/` | sensor views and SRAM simulation models |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the project's stage scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits and pending items |
| `scripts/` | the project's own checks |
| `doc/` | specification and integration documents |
| `runs/` | the run table and records |
