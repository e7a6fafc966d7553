# Ketou-TMU

Ketou-TMU is the compressed-frame reference sampler of a mobile GPU's texture
unit. It lets shaders sample video-decoder reference frames that are stored as
losslessly compressed 16x16 tiles, and returns one bilinear-filtered Y, Cb and
Cr sample per cycle on cache hits. The block is implemented on ASAP7 at
1.06 GHz (943 ps) as a top level (`ketou_tmu`) with four hardened slices
(`tmu_slice`) in two mirrored pairs around a horizontal spine, 34 SRAMs and
the analog team's thermal sensor as a black box.

Release 1.0 is commit `f6d3b9f`. Its release build is run
`clean_rebuild_4`: `make signoff` from a clean checkout of that commit, in
one go with no stop, rebuilt both levels from synthesis to GDS, ran both
whole sign-off runs, the project's checks and the hand-off views, and
exited 0 after 4 h 9 min on this machine. Both whole runs end in `SIGNOFF
PASS` (`tmu_slice`: 28 checks; `ketou_tmu`: 29 checks, the die-area goal
and the record comparison among them): setup +14.9 ps at SS, hold +9.6 ps
at FF, IR drop VDD 1.452% and VSS 1.188%, DRC and LVS clean. Every project check passes on it, and `signoff run
--release` passes at both levels on its build in the working checkout, where the
lock check compares the locked limits (`tmu_slice`: 29 checks;
`ketou_tmu`: 30 checks).
The design, constraint, flow, bench and sign-off files of `f6d3b9f` are
those of `93cc4b7`; the commits between them change only documents. The
figures in this file come from the runs that they name; the README's own
text is as of the commit that last changed it.

Release 1.1 is in preparation and not yet named. Its changes, listed under
Status, make the hand-off views and the budgets between the levels hold
against the layout; no RTL changes and no target or margin is relaxed.
Its release build, `make signoff` from a clean checkout of one commit in
one go, has not been run yet, so the targets table below is still release
1.0's. Release 1.0 stays buildable from its commit. Run `candidate_1`
built the changes from a clean checkout: the slice signs off with the new
budgets (`SIGNOFF PASS`, setup +5.2 ps at SS, hold +5.6 ps at FF) and its
views pass their new check within 0.8 ps; the top was routed and stopped
on the check of its ECO round 1 (setup -1.7 ps at SS behind a new hold
buffer on the `l2_req_ready` path into `u_fill_engine.request_read`).

![Final top](doc/images/ketou_tmu_final_top_route_8.png)

The final top of run `clean_rebuild_4` (its picture is the same file,
byte for byte, as that of run `top_route_8`, whose name it keeps): the four slices as their abstracts,
two mirrored pairs around the spine, with the header SRAMs at the spine's
west end and the sensor in its keep-out.

## Targets and results

Figures come from run `clean_rebuild_4` (commit `f6d3b9f`) unless the last
column names another run. Every figure that it reports equals that of runs
`clean_rebuild_2`, `slice_route_5` and `top_route_8`, so their records hold
the same figures. Bench figures are at the latest
commit, whose `make check` gives them again. Every figure that involves the
SRAMs rests on their typical-only models, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943 ps, WNS >= 0 | slice +14.3 ps; top +14.9 ps | `clean_rebuild_4` |
| Hold, every corner | >= 0 | slice +9.2 ps at FF; top +9.6 ps at FF | same |
| Both orientations (R0 `u_slice0`, `u_slice1`; MX `u_slice2`, `u_slice3`) | both levels pass | flat timing at the copies' pins, func, against the flat netlist's reference: R0 setup +180.2 ps SS, hold +40.5 ps FF; MX setup +146.2 ps SS, hold +41.0 ps FF; VDD drop R0 9.15 mV, MX 8.95 mV; the top's GDS with all four copies passes DRC and LVS | same |
| Thermal sensor at the routed top | port timing met against the sensor's view; no cell in the 4 um halo, no signal wire on M1 to M5 over it; `VDD_SENSE` <= 2% and joined to nothing else | worst slack at SS and FF: CODE setup +603.4 ps, hold +201.0 ps; CODE_VALID +486.3 ps, +226.1 ps; TRIM (100 ps setup, 40 ps hold at the pins) +478.0 ps, +11.6 ps; 0 cells and 0 M1 to M5 shapes in the halo; `VDD_SENSE` 0.237%, pins of `u_sensor` and its port alone | same (`make sensor-check`) |
| Hit throughput | 1 sample per cycle | 1.000 | bench run `workload` |
| Hit latency | <= 11 cycles | 9 | bench run `workload` |
| Decode rate per slice | one subblock a cycle, a tile in about 26 cycles (about 50 at width 8) | decoder's own cycles per tile, first payload line to last write, at full line rate: 27 at `DECODE_WIDTH` 16, 51 at 8, 99 at 4 (every tile but one in each run; that tile waited about 285 cycles behind 289 back-to-back lookups, whose reads win over decoder writes by the specification) | `make decode-rate` |
| Die area | slice <= 9,760 um2, top <= 52,800 um2 | 9,752.1 um2; 52,731.5 um2 | `clean_rebuild_4` |
| Cells per slice, as placed | about 24,000 (corrected in the specification to 19,973 at synthesis) | 19,642 placed, 25,088 routed | same |
| Top's own cells, as placed | about 17,000 (corrected to 24,106 at synthesis) | 24,513 placed, 29,360 in the final layout | same |
| Slice utilization | 56% start | 56.0% placed, 61.3% routed | same |
| SLVT share | <= 32% of cells | slice 12.4% routed; top 7.4% in the final layout | `slice_route_5`, `top_route_8` (same databases) |
| Channel between slice columns | <= 10 um | 5.3 um | `clean_rebuild_4` (floorplan check) |
| Static IR drop | <= 2% per rail (0.5% slice, 1.5% top) | slice 0.393% VDD, 0.376% VSS; top VDD 1.452%, VSS 1.188%, `VDD_SENSE` 0.237% | `clean_rebuild_4` |
| Power at SS (workload) | none | slice 56.72 mW (its own bench, run `seed=1`); top 249.1 mW with the four slices | same |
| Clock-pin slew at TT | <= 60 ps | slice 44.0 ps; top 36.1 ps at register pins (59.3 ps at the header SRAM's clock pin) | same |
| DRC and LVS | clean | slice and top: 0 DRC beyond stock markers, LVS pass | same |
| Release bars (`signoff run --release`) | pass at both levels | both pass, lock compared: slice 29 checks (mutants 28 of 30, 18 of 20), top 30 checks (mutants 28 of 30, 19 of 20; levels reads the slice's release run) | same |
| `make signoff`, clean checkout | one go, under 5 h | one go, exit 0 in 4 h 9 min (two DRT-1231 retries, 47 min of it; stage times in the record) | `clean_rebuild_4` |
| Pointer loop alone | closes at 943 ps | +329 ps | `loop_alone` |

## Status

RTL freeze: **declared at commit `33094d9`**. From it on, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. None has been made since. Coverage (90% of lines and branches)
runs in CI at both levels.

Release 1.0: **commit `f6d3b9f`**, built by run `clean_rebuild_4` (`make
signoff` from a clean checkout, in one go, exit 0). Both levels' release
runs pass on that build.
Run `clean_rebuild_3`, the same command at `93cc4b7`, was lost with its
machine after the slice's whole run had passed; its record says what it
reached.

Release 1.1, landed so far (each change with what it did on release 1.0's
layout, before the rebuild):
- Hand-off models as pairs: `ketou_tmu_MODE_CORNER.lib` with the latest
  delays beside `ketou_tmu_MODE_CORNER_min.lib` with the earliest, for func
  SS, TT, FF and shift SS, FF, loaded with `read_liberty -max` and `-min`
  (`flow/common/min_view.tcl`, which checks its late side against the
  writer's tables within 0.01 ps). A max view alone reads output hold up to
  207 ps too good at SS. The view check now covers both modes and compares
  output hold with the routed top's earliest arrival; release 1.0's models
  fail it by 4.6 to 180.7 ps.
- Hand-off SDC that reads without the sign-off tool, one file a mode and
  corner, with the reference registers written in as pins, checked port by
  port against sign-off's effective SDC within 0.002 ps (largest difference
  0.0003 ps on release 1.0).
- The slice's views are written without the output load, carry min views
  that the top's late stages read with `-min`, and give every input the
  kit's slew limit of 320 ps (289 of 1,544 slice input pins were above it
  on release 1.0's top, up to 506.6 ps). A new check
  (`scripts/check_slice_views.sh`, in `make signoff`) times them in a
  register wrapper against the slice's own routed timing, within 2 ps; it
  fails on release 1.0's views.
- The slice's data outputs hold until 60 ps after the reference edge, and
  `scan_out` leaves the top 60% (func) and 52% (shift), from what the top
  needed (Interface Specification, section 10). Flat timing now fails on a
  budget miss in context; on release 1.0's layout it fails with the old
  budgets (10 misses at func SS) and passes with the new (worst margin
  +6.7 ps).
- The flow's gate fails on an exception at an inner pin that times no
  path; the sensor check reports `u_sensor/ALARM` to its synchronizer
  under its 943 ps bound (894.6 ps slack at SS, 917.5 ps at FF on release
  1.0), and fails without the bound.
- The ECO's DRT-1231 stops come from the router: a wire cut inside a
  flip-flop's M2 pin at a router window's edge. The ECO now reroutes every
  kept net with such a cut before its detailed route; the slice's round 2
  then routed without the stop on release 1.0's database. The retry stays
  as a fallback.
- `scripts/slice_pin_slacks.sh` (in `make signoff`) tabulates the top's
  slack at the slice pins by copy and port group as sign-off times it, with
  the slice's min views, and flat.

Closed:
- Specification, interface, design review and integration notes in `doc/`.
  The specification's planned sizes are corrected by unit from synthesis
  (`scripts/unit_cells.sh`, generating `doc/unit_cells.txt`). The
  integration notes give the outline, the pin table by edge and layer
  (`scripts/pin_table.tcl`), the bumps, clock insertion, the port budgets
  and their reference register, resets, scan chains, the sensor and the
  hand-off views. The design review names the runs that cover each
  finding.
- Python reference model with hand-worked cases (`model/`, `tests/`).
- Full RTL of both levels in `rtl/`, at full size: four slices and all 34
  SRAMs.
- Self-checking testbenches in `tb/`: the top bench's eleven runs pass on
  the RTL with 1.000 samples per cycle and a hit latency of 9 cycles, and
  are the top's main bench. The slice's own bench (four runs) is the
  slice's main bench, so that a release counts its mutants. Coverage passes
  at both levels, in CI. Mutation testing catches 28 of 30 at both levels
  (control logic: top 19 of 20, slice 18 of 20). A monitor bound into the
  slice measures the decoder's cycles per tile at three widths (`make
  decode-rate`, in CI).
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
  supplies. Each ECO round is checked on its extraction
  (`flow/common/eco_check.tcl`): a slew, capacitance or fanout violation or
  a setup miss on a cell that the round changed stops the build.
- The top's clock tree balances each slice's clock pin with the mean
  arrival at the slice's registers, which the slice's views carry, so that
  the flat and sign-off reference registers lie within 0.9 ps.
- `make signoff` from a clean checkout, in one go (run `clean_rebuild_4`,
  exit 0 in 4 h 9 min): both levels rebuilt from synthesis to GDS with the
  same figures as the runs before it, both whole runs `SIGNOFF PASS` with
  the record comparison, every project check passing (floorplan, scan shift
  through every chain, four-state, clock tree, flat timing against both
  reference registers in both modes at SS and FF, the sensor's figures)
  and the hand-off views built and checked (largest difference 1.4 ps,
  tolerance 3 ps). Stage times are in its record.
- Release bars: on the build of run `clean_rebuild_4` at commit `f6d3b9f`,
  the slice's release run passes (29 checks with the lock; mutants 28 of
  30 with one set aside, and 18 of 20), and so does the top's (30 checks;
  mutants 28 of 30 and 19 of 20; its levels check reads the slice's
  release run).
- `runs/signoff.csv` is recorded from the whole runs on the build of run
  `clean_rebuild_2`, and the whole runs of run `clean_rebuild_4` compare
  every figure with it within its tolerance.

Open:
- The top's VDD drop is 1.452% against its share of 1.5%. It stands at
  `u_slice1`, and the slice's power now comes from the slice bench's run
  `seed=1`, at a higher activity than the slice sees in the unit's
  workload (56.72 against 52.57 mW).
- Release 1.1's build, `make signoff` from a clean checkout of one commit
  in one go, has not been run; the release runs, `runs/signoff.csv` and
  the targets table are to be taken from it. In run `candidate_1` the
  top's ECO round 1 stopped on its check (setup -1.7 ps at SS at
  `u_fill_engine.request_read`, behind an HB3 hold buffer on the path from
  the input port `l2_req_ready`, where hold at FF and setup at SS share one
  short path). Keeping 20 ps of setup in the round's hold repair in place
  of 10 made it -6.9 ps, so that change was taken back. The ECO now
  shrinks delay cells on paths under 30 ps of setup in the estimate while
  their hold allows (the HB3 left 73.7 ps of hold at FF); a routed round
  with that change has not finished yet. No whole top run, flat timing or
  hand-off has run on release 1.1's changes yet. The slice's clock-pin slew at TT rose from 44.0 to 53.0 ps
  in that run (limit 60 ps), cause not traced.
- The ECO's detailed routing stopped once on DRT-1231 in each level's ECO
  of run `clean_rebuild_4` (24 to 31 minutes each). The cause lies in the
  router; the ECO's rerouting of cut nets avoided it in the slice's round 2
  on release 1.0's database and in the top's round 1 of run `candidate_1`,
  and has not yet run through a whole build. The retry stays.
- Sign-off times the top with one Liberty view of the slice per corner,
  the max view, so its hold through the slices' outputs leaves out the
  slice's min view: 12 to 26 ps too good at SS on release 1.0. The top's
  own flow, the hand-off models, flat timing and
  `scripts/slice_pin_slacks.sh` read the min view.
- Each input check of the slice's views is a single figure written with
  ideal drive and without the 5% derates. On release 1.0 flat timing read
  the slice's inputs with 27 to 91 ps less setup slack at SS than the
  views (slews at the slice pins up to 507 ps, now limited to 320 ps);
  flat setup stayed positive.
- The hand-off SDC is Tcl, as OpenSTA reads it, and has no shift TT file,
  as there is no shift TT model.
- The header SRAM's clock pin is at 59.3 ps of slew at TT (the limit for a
  register is 60 ps); sign-off's check counts register pins only.
- The slice's synthesis gives ABC no delay target: the slice's SDC states
  its period through a Tcl variable that the flow's period reader misses.
  Changing it would change the slice's netlist, so it stays as it is.
- The filter's one-product interpolation (about 3,000 cells, run
  `top_place_1`) is area recovery after release, not built.
- Surviving mutants. Top: 0 (`x_luma_last_q` stuck at 0), 8
  (`present_q` stuck at 1 in a chroma quad) and 109 (a fill-engine state
  term), which record `mutants_1` lists as changing no output under any
  legal input. Slice: 5 and 102 (`hold_open` stuck at 0 in tag entries'
  gates) and 106 (the same in payload line 4) change only a register that a
  legal sequence loads again before it is read; 11 (bank 0's SRAM enabled
  while idle) changes `qd_y` only while `qd_y_valid` is low, where the
  interface specification leaves it undefined (section 10).

`signoff/pending` has no row: no check of a whole run is open.

## Use

Tools: the installed `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make check` | the test command: model tests, four-state check, both benches, the decode rate, both placements with their checks, early sign-off |
| `make signoff` | rebuilds every level to GDS, runs the whole sign-off of each, the project's own checks and the hand-off views (4 h 9 min on 15 cores in run `clean_rebuild_4`) |
| `make place-slice`, `make place-top` | build a level through detailed placement in `build/` |
| `make final-slice`, `make final-top` | build a level to its final database and GDS |
| `make views-slice` | the final slice's LEF and Liberty max and min views (SS, TT, FF, one session each), which the top's ECO, finish and sign-off read |
| `make views-slice-routed` | the same views of the routed slice before its ECO, which the top is synthesized, placed, clocked and routed with |
| `make clock-tree` | skew, insertion delay and clock-pin slew of both routed levels at SS, TT and FF |
| `make scan-shift` | shift simulation through every chain of both final netlists |
| `make flat-timing` | flat timing of the top with all four slices, both modes, SS and FF, from the whole sign-off runs, with the port budgets' reference register chosen over the flat netlist and with the one that the top's sign-off chose, and each copy's pins held to the slice's budgets |
| `make slice-views-check` | the slice's views in a register wrapper against the slice's own routed timing |
| `make slice-pin-slacks` | the top's slack at the slice pins by copy and port group, with the views and flat |
| `make sensor-check` | the thermal sensor's port timing, keep-out and `VDD_SENSE` figures from the final top and its whole run |
| `make decode-rate` | the decoder's cycles per tile at `DECODE_WIDTH` 16, 8 and 4 |
| `make handoff` | the hand-off views into `build/handoff/`, the models' check in a register wrapper and the SDC's check against sign-off's |
| `make picture-top` | the placed top's picture |
| `make -f flow/slice.mk check-slice` | floorplan and scan targets of the placed slice |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files: CI's by `make check`, the layouts, views, sign-off runs
and the project's checks on them by `make signoff`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbenches of the unit and of the slice |
| `model/`, `tests/` | reference model, its cases and the bench vectors |
| `views/` | sensor views and SRAM simulation models |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the project's stage scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits and pending items |
| `scripts/` | the project's own checks |
| `doc/` | specification and integration documents |
| `runs/` | the run table and records |
