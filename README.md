# Ketou-TMU

Ketou-TMU is the compressed-frame reference sampler of a mobile GPU's texture
unit. It lets shaders sample video-decoder reference frames that are stored as
losslessly compressed 16x16 tiles, and returns one bilinear-filtered Y, Cb and
Cr sample per cycle on cache hits. The block is implemented on ASAP7 at
1.06 GHz (943 ps) as a top level (`ketou_tmu`) with four hardened slices
(`tmu_slice`) in two mirrored pairs around a horizontal spine, 34 SRAMs and
the analog team's thermal sensor as a black box.

Both levels pass their whole sign-off runs. The slice of record is run
`slice_route_5` (commit `0848302`, built from synthesis in an empty
folder): `SIGNOFF PASS tmu_slice`, setup +14.3 ps at SS, hold +9.2 ps at FF,
VDD drop 0.393%. The top of record is run `top_route_8` (commit `1d86fec`
for the flow, on the slice of `slice_route_5`): its clock tree, routing
and ECO were rebuilt in the working build on the placement that run
`clean_rebuild_1` had made from a clean checkout, and its whole run ends in
`SIGNOFF PASS ketou_tmu` (30 checks pass, the die-area goal among them):
setup +14.9 ps at SS, hold +9.6 ps at FF, port skew 43.1 ps, IR drop VDD
1.35% and VSS 1.18%, DRC and LVS clean. On that layout every project check
passes: flat timing against both reference registers in both modes at SS
and FF (their spread is now 0.9 ps), scan shift through every chain, the
four-state check, the sensor's figures, the clock tree and the hand-off
views with their check. The top needed one working ECO round and one that
found nothing, in place of four, and its stages from the clock tree on
took 106 minutes. `make signoff` from a clean checkout has not yet run on
these changes (see Status); run `clean_rebuild_1` (commit `3a77dca`) did
so on the older flow, in 6 h 34 min with an error at flat timing.
The figures in this file come from the runs that they name; the README's
own text is as of the commit that last changed it.

![Routed slice](doc/images/tmu_slice_routed.png)

The routed slice of run `slice_route_5`: the eight SRAMs along the north edge
and the decoder and read path below them.

![Final top](doc/images/ketou_tmu_final_top_route_8.png)

The final top of run `top_route_8`: the four slices as their abstracts, two
mirrored pairs around the spine, with the header SRAMs at the spine's west
end and the sensor in its keep-out.

## Targets and results

Figures come from the runs named in the last column, at the commits that the
run table (`runs/README.rst`) gives; bench figures are at the latest commit,
whose `make check` gives them again. Every figure that involves the SRAMs
rests on their typical-only models, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943 ps, WNS >= 0 | slice +14.3 ps; top +14.9 ps | `slice_route_5`, `top_route_8` |
| Hold, every corner | >= 0 | slice +9.2 ps at FF; top +9.6 ps at FF | same |
| Both orientations (R0 `u_slice0`, `u_slice1`; MX `u_slice2`, `u_slice3`) | both levels pass | flat timing at the copies' pins, func: R0 setup +180.2 ps SS, hold +40.5 ps FF; MX setup +148.3 ps SS, hold +41.0 ps FF; VDD drop R0 8.48 mV, MX 8.30 mV; the top's GDS with all four copies passes DRC and LVS | `top_route_8` |
| Thermal sensor at the routed top | port timing met against the sensor's view; no cell in the 4 um halo, no signal wire on M1 to M5 over it; `VDD_SENSE` <= 2% and joined to nothing else | worst slack at SS and FF: CODE setup +603.4 ps, hold +201.0 ps; CODE_VALID +486.3 ps, +226.1 ps; TRIM (100 ps setup, 40 ps hold at the pins) +478.0 ps, +11.6 ps; 0 cells and 0 M1 to M5 shapes in the halo; `VDD_SENSE` 0.237%, pins of `u_sensor` and its port alone | `top_route_8` (`make sensor-check`) |
| Hit throughput | 1 sample per cycle | 1.000 | bench run `workload` |
| Hit latency | <= 11 cycles | 9 | bench run `workload` |
| Decode rate per slice | one subblock a cycle, a tile in about 26 cycles (about 50 at width 8) | decoder's own cycles per tile, first payload line to last write, at full line rate: 27 at `DECODE_WIDTH` 16, 51 at 8, 99 at 4 (every tile but one in each run; that tile waited about 285 cycles behind 289 back-to-back lookups, whose reads win over decoder writes by the specification) | `make decode-rate` |
| Die area | slice <= 9,760 um2, top <= 52,800 um2 | 9,752.1 um2; 52,731.5 um2 | `slice_route_5`, `top_route_8` |
| Cells per slice, as placed | about 24,000 (corrected in the specification to 19,973 at synthesis) | 19,642 placed, 25,088 routed | `slice_route_5` |
| Top's own cells, as placed | about 17,000 (corrected to 24,106 at synthesis) | 24,513 placed, 29,360 in the final layout | `clean_rebuild_1`, `top_route_8` |
| Slice utilization | 56% start | 56.0% placed, 61.3% routed | `slice_route_5` |
| SLVT share | <= 32% of cells | slice 12.4% routed; top 7.4% in the final layout | `slice_route_5`, `top_route_8` |
| Channel between slice columns | <= 10 um | 5.3 um | `top_route_6` (placed) |
| Static IR drop | <= 2% per rail (0.5% slice, 1.5% top) | slice 0.393% VDD, 0.375% VSS; top VDD 1.35%, VSS 1.18%, `VDD_SENSE` 0.24% | `slice_route_5`, `top_route_8` |
| Clock-pin slew at TT | <= 60 ps | slice 44.0 ps; top 36.1 ps at register pins (59.3 ps at the header SRAM's clock pin) | same |
| DRC and LVS | clean | slice and top: 0 DRC beyond stock markers, LVS pass | same |
| Pointer loop alone | closes at 943 ps | +329 ps | `loop_alone` |

## Status

RTL freeze: **declared at commit `33094d9`**. From it on, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. None has been made since. Coverage (90% of lines and branches)
runs in CI at both levels.

Closed:
- Specification, interface, design review and integration notes in `doc/`.
  The specification's planned sizes are corrected by unit from synthesis
  (`scripts/unit_cells.sh`, generating `doc/unit_cells.txt`). The
  integration notes give the outline, the pin table by edge and layer
  (`scripts/pin_table.tcl`), the bumps, clock insertion, the port budgets
  and their reference register, resets, scan chains, the sensor and the
  hand-off views. The design review names the runs that cover R9, R10 and
  R12 (flat timing and the top's sign-off IR item, both passing).
- Python reference model with hand-worked cases (`model/`, `tests/`).
- Full RTL of both levels in `rtl/`, at full size: four slices and all 34
  SRAMs.
- Self-checking testbench in `tb/`: eleven runs pass on the RTL at both levels,
  with 1.000 samples per cycle and a hit latency of 9 cycles. Coverage passes
  at both levels, in CI. Mutation testing catches 28 of 30 at both levels.
  A monitor bound into the slice measures the decoder's cycles per tile at
  three widths (`make decode-rate`, in CI).
- Four-state reset check (`scripts/four_state.sh`).
- Sensor LEF, Liberty (SS, TT, FF) and model, SRAM simulation models.
- Constraints for both levels in both modes (`constraints/`).
- The locked limits, with the die-area goals of both levels, are copied in
  `signoff/`, and whole runs judge the goals.
- Flow from synthesis (OpenROAD-flow-scripts) through the project's own
  floorplan, scan swap and stitch, power grid, placement, clock tree,
  routing, scripted ECO rounds (two at each level), fill, GDS and views,
  each stage saving a database. A gate stops a stage on unmatched
  constraints, unconstrained endpoints, illegal macros and unconnected
  supplies.
- The top's clock tree balances each slice's clock pin with the mean
  arrival at the slice's registers, which the slice's views carry, so that
  the slices' registers share the top's mean (run `top_route_8`: flat and
  sign-off reference registers within 0.9 ps). Hold is repaired to 15 ps
  at the clock tree and global route, the ECO's netlist repairs run before
  global route, and the top's first ECO round changed 39 cells where run
  `clean_rebuild_1`'s four rounds added about 850 hold buffers.
- Each ECO round at both levels is checked on its extraction
  (`flow/common/eco_check.tcl`): a slew, capacitance or fanout violation or
  a setup miss on a cell that the round changed stops the build. It fails
  on round 3 of run `clean_rebuild_1` (the HB4xp67 on `req_data[51]`,
  -47.7 ps) and passes on both slice rounds of run `slice_route_5` and
  both top rounds of run `top_route_8`. The hold repair is followed by a
  second slew repair and keeps 10 ps of setup.
- Early sign-off passes at both levels on the placed databases, and both
  floorplan checks pass.
- The slice's whole sign-off (run `slice_route_5`): `SIGNOFF PASS
  tmu_slice`, 27 checks pass.
- The top's whole sign-off on the layout of run `top_route_8`: `SIGNOFF PASS
  ketou_tmu`, 30 checks pass, `signoff/pending` empty.
- Project checks on that layout: flat timing in both modes at SS and FF
  against both reference registers, with the slice budgets at each copy's
  pins and a table by orientation (`make flat-timing`); scan shift through
  every chain (9 top chains, 0 mismatches); four-state; clock tree; the
  sensor's figures (`make sensor-check`).
- Hand-off views (`make handoff`, run last by `make signoff`): the top's
  GDS, abstract LEF, Liberty models (func SS, TT, FF, shift SS, FF),
  netlists, SPEF, SDC, sensor views and slice budgets, with a check that
  times the models in a register wrapper against the routed top (largest
  difference 1.4 ps, tolerance 3 ps, on the views of run `top_route_8`).
- `make signoff` from a clean checkout on the older flow (run
  `clean_rebuild_1`): both levels `SIGNOFF PASS`, ended with an error at
  flat timing.

Open:
- `make signoff` from a clean checkout, in one go, on today's flow: not run
  yet. By the stage times of runs `clean_rebuild_1` and `top_route_8` it
  should take about 3 h 30 min with its critical path as the slice's
  routing (41 min), the slice's ECO and views (70 min), the top's ECO with
  one DRT-1231 retry and the finish (65 min), the top's whole run (15 min)
  and the project's checks and views (14 min).
- The release bars (`signoff run --release`): the slice fails only its
  mutants check there, 23 of 30 caught over all modules against 26 (control
  logic passes, 17 of 20), because a release does not count the slice's own
  bench (an extra bench) and the top bench cannot see five survivors at the
  top's ports (`lr_seq`, `qd_seq` and the quads' valid flags, which the top
  does not read, and a credit reset). A checker of the slice's ports inside
  the top bench caught them, but sign-off's design check rejects a bench
  that reaches inside the design, so it was not kept. Making the slice's
  own bench the slice's main bench would answer it and moves the slice's
  power workload. With the slice's own bench as the main one, a trial in
  a scratch copy caught 28 of 30 and 18 of 20 (bench, coverage and
  mutants pass); it was not kept, since the slice's power figure, which
  the top's IR run uses, would then come from another workload (its run
  `seed=1` gives 56.7 mW against the 52.57 mW of the slice in the top
  bench's workload) and both whole runs would have to be made again. The row cannot stand in
  `signoff/pending`, since the normal whole runs pass their mutants check
  and a row under which nothing fails fails the run. The top's release run
  on the layout of run `top_route_8` passes 29 checks, its mutants among
  them, and fails only `levels`, because the slice's release run fails.
- The ECO's detailed routing stops once on DRT-1231 at
  `u_request_queue.g_entry[1].entry_data[29]` in every run since
  `top_route_7`, and its retry costs about 25 minutes.
- Flat timing's table of slice budgets shows output hold budgets of 0 ps
  that the top does not give (the top's capturing registers need up to
  53 ps after a copy's reference edge; flat hold through those pins is
  +115 ps or more at SS) and chain 3's tail 7.7 ps past the slice's output
  budget at SS; each level's own sign-off times its side of these paths.
- The header SRAM's clock pin is at 59.3 ps of slew at TT (the limit for a
  register is 60 ps); sign-off's check counts register pins only.
- The slice's synthesis gives ABC no delay target: the slice's SDC states
  its period through a Tcl variable that the flow's period reader misses.
  Changing it would change the slice's netlist, so it stays as it is.
- The slice views are written from an SDC that keeps `set_load`, which the
  hand-off's model writer found to slow the clock-to-output arcs of a
  top-level model by 14 ps at SS; the slice's views were not measured.
- The filter's one-product interpolation (about 3,000 cells, run
  `top_place_1`) is area recovery after release, not built.
- Three surviving top mutants and four slice mutants in the normal draw,
  which record `mutants_1` lists as changing no output under any legal
  input (sign-off's mutants check passes at 93.3%).

No sign-off check of a normal whole run is open; `signoff/pending` has no
row.

## Use

Tools: the installed `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make check` | the test command: model tests, four-state check, both benches, the decode rate, both placements with their checks, early sign-off |
| `make signoff` | rebuilds every level to GDS, runs the whole sign-off of each, the project's own checks and the hand-off views (6 h 34 min on 15 cores in run `clean_rebuild_1` on the older flow; today's flow is estimated at about 3 h 30 min) |
| `make place-slice`, `make place-top` | build a level through detailed placement in `build/` |
| `make final-slice`, `make final-top` | build a level to its final database and GDS |
| `make views-slice` | the final slice's LEF and Liberty (SS, TT, FF, one session each), which the top's ECO, finish and sign-off read |
| `make views-slice-routed` | the same views of the routed slice before its ECO, which the top is synthesized, placed, clocked and routed with |
| `make clock-tree` | skew, insertion delay and clock-pin slew of both routed levels at SS, TT and FF |
| `make scan-shift` | shift simulation through every chain of both final netlists |
| `make flat-timing` | flat timing of the top with all four slices, both modes, SS and FF, from the whole sign-off runs, with the port budgets' reference register chosen over the flat netlist and with the one that the top's sign-off chose |
| `make sensor-check` | the thermal sensor's port timing, keep-out and `VDD_SENSE` figures from the final top and its whole run |
| `make decode-rate` | the decoder's cycles per tile at `DECODE_WIDTH` 16, 8 and 4 |
| `make handoff` | the hand-off views into `build/handoff/` and their check in a register wrapper |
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
