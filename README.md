# Ketou-TMU

Ketou-TMU is the compressed-frame reference sampler of a mobile GPU's texture
unit. It lets shaders sample video-decoder reference frames that are stored as
losslessly compressed 16x16 tiles, and returns one bilinear-filtered Y, Cb and
Cr sample per cycle on cache hits. The block is implemented on ASAP7 at
1.06 GHz (943 ps) as a top level (`ketou_tmu`) with four hardened slices
(`tmu_slice`) in two mirrored pairs around a horizontal spine, 34 SRAMs and
the analog team's thermal sensor as a black box.

Release 1.2 is commit `c7ac6a6` (release build `clean_rebuild_7`).
Release 1.1 is commit `a132f39` and release 1.0 commit `f6d3b9f`. Each
stays buildable from its commit.

The top's RTL differs from release 1.2's in its reset handling at the
ports (Status, below); the slice's design is release 1.2's. Run
`top_reset_1` built both levels of these sources from synthesis to GDS
with `make signoff`'s stages, in three parts in one build. Its whole
sign-off runs end in `SIGNOFF PASS` at both levels (29 checks each, the
top's with `--record`), and every project check and `make handoff` pass.
Run `clean_rebuild_8` ran `make signoff` from a clean checkout of the
same sources. It stopped at the slice's whole run, whose record item
failed because the slice's setup slack came out 23.6 ps above the
recorded figure, and its remaining steps ran by hand on the same build.
On that build the release runs end in `SIGNOFF PASS` at both levels (29
and 30 checks, with the lock), and every project check and `make handoff`
pass. Figures come from run `top_reset_1` (commit `3f39cc6`'s files)
unless a row names another run; the layout's sources are those of commit
`46c7ed1`, and the commits between change only the sign-off
configuration's names for the bridge's reset synchronizers and the
pending file.

![Final top](doc/images/ketou_tmu_final_top_reset_1.png)

The final top of run `top_reset_1`: the four slices as their abstracts,
two mirrored pairs around the spine, with the header SRAMs at the spine's
west end and the sensor in its keep-out.

## Targets and results

Figures come from run `top_reset_1` unless the last column names another
run. Bench figures are at the latest commit, whose `make check` gives them
again. Every figure that involves the SRAMs rests on their typical-only
models, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943 ps, WNS >= 0 | slice +22.6 ps; top +19.7 ps (+36.9 ps and +19.5 ps in run `clean_rebuild_8`) | `top_reset_1` |
| Hold, every corner | >= 0 | slice +2.8 ps at FF; top +7.6 ps at FF (+7.3 ps and +7.2 ps in run `clean_rebuild_8`) | `top_reset_1` |
| Handshake outputs in a reset | 0 at every edge while the reset is low (interface specification, section 6) | 0 of 20 `rst_n` falls and 0 of 16 `presetn` falls at ten and eight phases with transfers waiting; the gate-level runs of both netlists pass | bench run `reset_phases`; `top_reset_1` |
| APB access around the resets | an error means no effect (interface specification, section 8) | 0 of 93 writes with an error and an effect, `rst_n` released from 20 ns before to 70 ns after `presetn` | bench run `reset_phases` |
| Both orientations (R0 `u_slice0`, `u_slice1`; MX `u_slice2`, `u_slice3`) | both levels pass | flat timing at the copies' pins, func, against the flat netlist's reference: R0 setup +173.8 ps SS, hold +52.6 ps FF; MX setup +187.2 ps SS, hold +55.6 ps FF; flat setup +18.9 ps SS and hold +5.6 ps FF over the whole unit; VDD drop R0 9.05 mV, MX 9.35 mV; the top's GDS with all four copies passes DRC and LVS | `top_reset_1` (`make flat-timing`) |
| Thermal sensor at the routed top | port timing met against the sensor's view; no cell in the 4 um halo, no signal wire on M1 to M5 over it; `VDD_SENSE` <= 2% and joined to nothing else | worst slack at SS and FF: CODE setup +554.2 ps, hold +214.4 ps; CODE_VALID +465.9 ps, +241.6 ps; TRIM (100 ps setup, 40 ps hold at the pins) +493.1 ps, +15.5 ps; ALARM under its 943 ps bound +893.0 ps; 0 cells and 0 M1 to M5 shapes in the halo; `VDD_SENSE` 0.233%, pins of `u_sensor` and its port alone | `top_reset_1` (`make sensor-check`) |
| Hit throughput | 1 sample per cycle | 1.000 | bench run `workload` |
| Hit latency | <= 11 cycles | 9 | bench run `workload` |
| Decode rate per slice | one subblock a cycle, a tile in about 26 cycles (about 50 at width 8) | decoder's own cycles per tile, first payload line to last write, at full line rate: 27 at `DECODE_WIDTH` 16, 51 at 8, 99 at 4 (every tile but one in each run; that tile waited behind back-to-back lookups, whose reads win over decoder writes by the specification) | `make decode-rate` |
| Die area | slice <= 9,760 um2, top <= 52,800 um2 | 8,948.9 um2 (109.026 x 82.080 um); 48,830.6 um2 (225.504 x 216.540 um) | `top_reset_1` |
| Cells per slice, as placed | about 24,000 (corrected in the specification to 14,831 at synthesis) | 14,831 at synthesis, 15,079 placed, 20,633 in the final layout | same |
| Top's own cells, as placed | about 17,000 (corrected in the specification) | 21,408 at synthesis, 23,018 placed, 27,775 in the final layout | same |
| Slice utilization | 56% start, spare cells counted | 56.1% placed, 62.6% in the final layout | same |
| SLVT share | <= 32% of cells, macros and physical-only cells not counted | slice 7.3%, top 14.8% in the final layouts (9.4% and 16.3% placed) | same (`make slvt-check`) |
| Channel between slice columns | <= 10 um | 5.0 um | same (floorplan check) |
| Static IR drop | <= 2% per rail (0.5% slice, 1.5% top) | slice 0.390% VDD, 0.385% VSS; top VDD 1.483%, VSS 1.291%, `VDD_SENSE` 0.233% | same |
| Power at SS (workload) | none | slice 55.37 mW (its own bench, run `seed=1`); top 243.3 mW with the four slices | same |
| Clock-pin slew at TT | <= 60 ps | slice 39.2 ps; top 38.7 ps, the worst pins of `make clock-tree`, which counts the SRAMs' clock pins too | same |
| DRC and LVS | clean | slice and top: 0 DRC beyond stock markers, LVS pass | same |
| Spare cells | a fix of a few dozen gates and a few flip-flops in metal alone (specification, section 14) | slice 285 cells in 19 clusters, every register within 20.3 um of a cluster; top 270 cells in 18 clusters, within 23.6 um (limit 25 um); cell area 34.4 and 32.5 um2 and leakage at SS 1.23 and 1.15 uW in run `clean_rebuild_6` (`scripts/spare_leakage.tcl`, not run again) | same (`make spare-table`) |
| Filter | the specification's formula, bit for bit | proved equal to release 1.1's filter, 20 of 20 steps; 12,847,381 inputs with every corner pattern match the model | `filter_checks`; both checks pass again in `top_reset_1` |
| Release bars (`signoff run --release`) | pass at both levels | both pass on run `clean_rebuild_8`'s build, with the lock: slice `SIGNOFF PASS` (29 checks), top `SIGNOFF PASS` (30 checks) | `clean_rebuild_8` |
| `make signoff`, clean checkout | one go, under 5 h | not in one go on the current sources: run `clean_rebuild_8` stopped after 3 h 27 min at the slice's whole run, on its record item alone (setup +36.9 ps against the recorded +13.3 ps), and its remaining steps ran by hand on the same build; one go, exit 0 in 2 h 10 min at release 1.2 (`clean_rebuild_7`) | `clean_rebuild_8`, `clean_rebuild_7` |
| Pointer loop alone | closes at 943 ps | +329 ps | `loop_alone` |

## Status

RTL freeze: **declared at commit `33094d9`**. From it on, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. Release 1.2's area recovery made the first such changes, each
commit naming the unit cell report or the placement run behind it. The
reset mend after release 1.2 names its failing test. Of the testbenches in
`tb/`, the top bench, its reset monitor and its APB master may change; the
other files are locked. Coverage (90% of lines and branches) runs in CI at
both levels.

The changes after release 1.2 are listed below with what each did to the
figures (release 1.2 from run `clean_rebuild_7`, the rest from run
`top_reset_1`).

| Change | Figure | Release 1.2 | Now |
|---|---|---|---|
| Handshake outputs gated by their reset synchronizer's last stage; the bridge waits for a sampled core status after an APB reset | `reset_phases` misses (`rst_n` falls, `presetn` falls, writes with an error and an effect) | 20 of 20, 16 of 16, 14 of 93 | 0, 0, 0 (record `reset_faults`) |
| | final netlist's gate-level run `test=invalidate,seed=7` | fails (`req_ready` high one edge into the reset) | passes, as do the other 23 gate-level runs |
| | top cells at synthesis | 21,336 | 21,408 |
| | top setup at SS, hold at FF | +22.6 ps, +10.7 ps | +19.7 ps, +7.6 ps |
| | top power at SS, IR drop VDD and VSS | 243.1 mW, 1.483%, 1.312% | 243.3 mW, 1.483%, 1.291% |
| | endpoints under the top's exceptions (all modes and corners) | 1,650 | 1,654 (the D inputs of the bridge's two `status_sampled` bits under both `presetn` exceptions of shift mode, record `exception_endpoints`) |
| | mutants caught at the top (all; control) | 28 of 30, 20 of 20 | 28 of 30, 20 of 20, the same two survivors |
| Slice rebuilt from the same sources in the same run | slice setup at SS, hold at FF | +13.4 ps, +5.2 ps | +22.6 ps, +2.8 ps (the flow's ECO rounds do not repeat exactly across builds) |
| SLVT share held to the specification's 32% by `scripts/check_slvt.tcl` on both placed levels (in CI) and both final levels (`make slvt-check`); seen failing on an all-SLVT copy of a database (`tests/slvt/bad_input.sh`) | SLVT share, slice and top, final | 7.3%, 15.4% (the flow's cell summary, no check) | 7.3%, 14.8% (`make slvt-check`) |

Release 1.2's changes are listed below, each with what it did to the
figures. Release 1.1's figures are from run `clean_rebuild_5` and release
1.2's from run `clean_rebuild_6` unless another run is named. Cells
exclude macros.

| Change | Figure | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Filters expanded around `P00`, one product for each pixel difference (`65536 P00 + 256 fx (P10 - P00) + 256 fy (P01 - P00) + fx fy (P11 - P01 - P10 + P00)`), in one carry-save tree at E8 with no sign-extended row; E9 only adds; `fx fy` registered in the crossbar | top cells at synthesis | 24,106 | 21,336 (-2,770) |
| | each filter, crossbar (cells at synthesis, unit report) | 2,969; 2,531 | 2,291; 2,151 |
| | top setup at SS after placement | -0.8 ps | +8.2 ps; the lerp form missed by 95.8 ps (`top_place_3`, record `filter_place`) |
| | equal to the formula | (release 1.1's form) | proved equal to release 1.1's filter and compared with the model over 12.8 million inputs (record `filter_checks`) |
| | hit latency, throughput (locked bench) | 9 cycles, 1.000 | 9 cycles, 1.000 |
| Decoder's bit pointer in nibbles with one shared field shifter, quad selects with shared byte selects, payload buffer with a full flag; the tag store was read against the specification and kept (16 entries of 38-bit keys with valid and error bits, 1,780 cells) | slice cells, cell area at synthesis | 19,973; 2,600.1 um2 | 14,831; 2,119.3 um2 |
| | decoder, chroma quad, luma quad (cells, unit report) | 15,148; 1,701; 798 | 11,572; 855; 485 |
| | decode rate at widths 16, 8, 4 (cycles per tile) | 27, 51, 99 | 27, 51, 99 |
| Spare clusters (15 cells each, 25 um grid, inputs tied, out of repair and scan; specification, section 14) | spare cells, area | none | slice 285 cells, 34.4 um2; top 270 cells, 32.5 um2 |
| | spare leakage at SS, TT (`scripts/spare_leakage.tcl`) | none | slice 1.23, 0.12 uW; top 1.15, 0.11 uW |
| | worst register distance to a cluster (limit 25 um) | none | slice 20.3 um, top 23.8 um |
| Outline derived again at 56% with the spares counted, since the slice's placed cell area fell by 15.0% | slice cells placed, final | 19,642; 25,005 | 15,079; 20,615 |
| | slice cell area placed, final | 2,884.9; 3,372.0 um2 | 2,451.1; 2,954.8 um2 |
| | die area, slice and top | 9,752.1; 52,731.5 um2 | 8,948.9; 48,830.6 um2 |
| | top cells placed, final; cell area final | 24,955; 29,855; 4,590.7 um2 | 22,769; 27,446; 4,139.3 um2 |
| | top wire length | 302,388 um | 280,671 um |
| Slice synthesis given ABC's period by an explicit setting | slice netlist | no period passed | the same netlist with and without it (`slice_delay_target`): the flow's ABC script never uses the period, at either level |
| `rst_n`, `fl_start` and `fl_line_valid`, which reach the slice's early-clocked clock-gate enables, get 40% of the period on the top's side (interface specification, section 10); flat timing and the hand-off budget table split a port prefix by port where its ports carry more than one budget | `rst_n` to a tag entry's gate enable, release 1.1's layout | +5.7 ps | +194.3 ps (`figure_traces`) |
| | slice setup at SS, hold at FF | +5.7 ps, +3.8 ps | +13.4 ps (`u_decoder.u_pointer.pointer_q[3]` to the pointer's upper gate enable), +5.2 ps (output hold of `qd_cr[10]`; `clean_rebuild_7`) |
| The top's clock tree gives a sink left on a trunk net a leaf buffer of its own, and the stage fails on any such net | nets driving tree cells and sinks | 9 (the worst TT clock pin, 50.5 ps, sat on one) | 0 |
| | clock-pin slew at TT (`make clock-tree`), slice and top | 53.0 ps, 50.5 ps | 39.2 ps, 44.2 ps |
| | top setup at SS, hold at FF | +12.6 ps, +8.7 ps | +22.6 ps, +10.7 ps |
| ECO rounds go on when `repair_timing` stops on a tool error (RSZ-0074 stopped run `candidate_2`) | ECO rounds | slice two rounds, top two | slice two rounds; top two, neither with anything to repair |
| All of the above | power at SS on the workload, slice and top | 56.69 mW, 249.2 mW | 55.37 mW, 243.1 mW |
| | IR drop, slice VDD and VSS | 0.393%, 0.376% | 0.390%, 0.385% |
| | IR drop, top VDD, VSS, `VDD_SENSE` (share 1.5%) | 1.452%, 0.974%, 0.237% | 1.483%, 1.312%, 0.233% |
| | SLVT share, slice and top | 12.4%, 7.3% | 7.3%, 15.4% |
| | mutants caught, slice and top (all; control) | 28 of 30, 18 of 20; 28 of 30, 19 of 20 | 28 of 30, 18 of 20; 28 of 30, 20 of 20 (record `mutants_2`) |
| | `make signoff`, clean checkout | 4 h 29 min | 2 h 10 min (`clean_rebuild_7`) |

The top's VDD drop rose by 0.031 points while its power fell by 6.1 mW,
and its worst point moved from `u_slice1` to `u_slice2`; the cause was not
traced. Its VSS drop rose from 0.974% to 1.312% because the bump grid
(`signoff/ketou_tmu.bumps.toml`, generated from the flow's bump list)
keeps its 40 um pitch from the same origin on the smaller die, so the VSS
grid's east column and north row no longer fit with their 16 um pads: 25
VSS bumps against 36, and the die's north-east corner lies 65.1 um from a
VSS bump (28.3 um in release 1.1). The top's SLVT share rose from 7.3% to
15.4%, a cause not traced either. The slice's worst setup path now runs
from the decoder's pointer into the clock gate of the pointer's upper
half.

The causes of the two figures that moved in release 1.1 are in record
`figure_traces`: the slice's setup fell by 11.1 ps on `rst_n` into an
early-clocked gate enable at a data input's budget, after 17 more hold
buffers shifted its routing; the slice's clock-pin slew rose through a
routing detour on one leaf net (no change made), and the top's through a
sink on a trunk net, a fault of the flow, which release 1.2 mends.

Release 1.1's changes from release 1.0 and what each did are in run
`clean_rebuild_5`'s record and in the README of commit `a132f39`.

Closed:
- Specification, interface, design review and integration notes in `doc/`.
  The specification's planned sizes are corrected by unit from synthesis
  (`scripts/unit_cells.sh`, generating `doc/unit_cells.txt`). The
  integration notes give the outline, the pin table by edge and layer
  (`scripts/pin_table.tcl`), the bumps, clock insertion, the port budgets
  and their reference register, resets, scan chains, the sensor and the
  hand-off views with how to load them. The design review names the runs
  that cover each finding. The documents give the decode-rate bound that
  RTL simulation measures (`L <= 8` at all widths, `L <= 17` at `w <= 4`),
  the readys' timing after a core reset, the APB outcomes around both
  resets, the slower clock ratios and reset lengths allowed, the
  invalidate, `STATUS.IDLE`, the throttle and the rule against overlapping
  header tables.
- Python reference model with hand-worked cases (`model/`, `tests/`).
- Full RTL of both levels in `rtl/`, at full size: four slices and all 34
  SRAMs.
- Self-checking testbenches in `tb/`: the top bench's twelve runs pass on
  the RTL with 1.000 samples per cycle and a hit latency of 9 cycles, and
  are the top's main bench. It judges every clock edge while a reset is
  low, keeps every reset fall at least 25 ps from both clocks' edges, and
  its run `reset_phases` sweeps resets falling across the clock period with
  transfers waiting and the release order of both resets around an APB
  write (record `reset_faults`). Its two guards, which fail the run when
  no transfer waits before a core reset falls or when fewer than half the
  APB resets fall before the write completes, are seen failing on edited
  copies of the bench (`tests/reset_guards/bad_input.sh`, run by hand with
  Verilator 5.046). The slice's own bench (four runs) is the
  slice's main bench, so that a release counts its mutants. Coverage passes
  at both levels, in CI. Mutation testing catches 28 of 30 at both levels
  (control logic: top 20 of 20, slice 18 of 20; records `mutants_2` and,
  for the top's bench of today, `reset_faults`). A
  monitor bound into the
  slice measures the decoder's cycles per tile at three widths (`make
  decode-rate`, in CI).
- Four-state reset check (`scripts/four_state.sh`).
- The filter's checks: `make filter-compare` (the filter against the
  model's formula over every corner pattern of weights and pixels and ten
  million random inputs, in CI) and `make filter-equiv` (the expanded
  filter proved equal to release 1.1's filter piece by piece, 20 steps, in
  `make signoff`), each seen to fail on two broken copies (record
  `filter_checks`).
- Spare clusters at both levels, inserted after global placement and
  listed in the integration notes from the final databases (`make
  spare-table`, which fails on a changed mix or a register over 25 um from
  every cluster).
- Sensor LEF, Liberty (SS, TT, FF) and model, SRAM simulation models.
- Constraints for both levels in both modes (`constraints/`).
- The locked limits, with the die-area goals of both levels, are copied in
  `signoff/`, and whole runs judge the goals.
- Flow from synthesis (OpenROAD-flow-scripts) through the project's own
  floorplan, scan swap and stitch, power grid, placement, clock tree,
  routing, scripted ECO rounds (two at each level, which go on past a
  tool error in `repair_timing`), fill, GDS and views,
  each stage saving a database. A gate stops a stage on unmatched
  constraints, unconstrained endpoints, exceptions that time no path,
  illegal macros and unconnected supplies. Each ECO round is checked on its
  extraction (`flow/common/eco_check.tcl`): a slew, capacitance or fanout
  violation or a setup miss on a cell that the round changed stops the
  build.
- The top's clock tree balances each slice's clock pin with the mean
  arrival at the slice's registers, which the slice's views carry, so that
  the flat and sign-off reference registers lie within 7.3 ps at SS and
  2.5 ps at FF (run `clean_rebuild_6`).
- Run `top_reset_1`: both levels rebuilt from synthesis to GDS in one
  build by `make signoff`'s stages, in three parts (the levels; the
  slice's whole run and the top's ECO and finish; the top's whole run, the
  project's checks and the hand-off views). Both whole runs end in
  `SIGNOFF PASS`, the top's with `--record`. Every project check passes on
  it (floorplan and SLVT share, scan shift through every chain,
  four-state, the filter's proof and comparison, clock tree, flat timing,
  the sensor's figures, the slice's views against the routed slice, the
  slice pin table, the spare tables) and the hand-off views are built and
  checked.
  The hand-off models match the routed top within 1.4 ps and the hand-off
  SDC matches sign-off's constraints within 0.0001 ps (39 files in the
  manifest).
- `make signoff` from a clean checkout of release 1.2 in one go (run
  `clean_rebuild_7`, exit 0 in 2 h 10 min), with stage times in its record.
- Run `clean_rebuild_8`: `make signoff` from a clean checkout of the
  current sources built both levels to GDS with their final views; its
  remaining steps ran by hand on the same build after the slice's record
  item stopped it. The slice's whole run with `--record` and both release
  runs end in `SIGNOFF PASS` (slice +36.9 ps, +7.3 ps; top +19.5 ps,
  +7.2 ps, IR drop VDD 1.484%, VSS 1.291%), and every project check and
  `make handoff` pass on that build.
- `runs/signoff.csv` holds the slice's figures of run `clean_rebuild_8`
  and the top's of run `top_reset_1` (`signoff run --record`).

Open:
- The top's registers on port paths lie within 45.5 ps of the mean clock
  arrival at SS, against sign-off's limit of 47.2 ps (32.1 ps in release
  1.2's build), and its worst port hold at FF is +7.6 ps (`req_data[19]`).
- The slice's hold at FF is +2.8 ps in run `top_reset_1` (+5.2 ps in
  release 1.2's build, +7.3 ps in run `clean_rebuild_8`), from rebuilds of
  the same sources whose routing and ECO rounds do not repeat exactly.
- `make signoff` has not run in one go on the current sources. In run
  `clean_rebuild_8` the slice's detailed route came out different from
  run `top_reset_1`'s on the same global route (122,003 um against
  121,999 um), its ECO rounds ended 14.3 ps apart in setup, and the
  slice's whole run failed its record item against the figures then
  recorded. The router's variation between builds was not traced, so a
  clean build can stop there again while the layout meets every limit.
- The top's VDD drop is 1.483% against its share of 1.5%, at `u_slice2`
  (cause of the rise not traced), and the slice's power comes from the
  slice bench's run `seed=1`, at a higher activity than the slice sees in
  the unit's workload. The VSS bump grid lost its east column and north
  row on the smaller die (25 bumps, 36 in release 1.1), which raised the
  VSS drop to 1.291% (1.312% in release 1.2). The bump generator in
  `flow/top/pdn.tcl` keeps a fixed origin and pitch and drops a column or
  row that no longer fits.
- Limits of the hand-off views:
  - Sign-off times the top with one Liberty view of the slice per corner,
    the max view (it takes one Liberty file per corner for a macro), so
    its hold through the slices' outputs leaves out the slice's min view:
    11.5 to 13.9 ps too good at SS and 5.6 to 7.3 ps at FF in run
    `top_reset_1`. The top's own flow, the hand-off models, flat timing
    and `scripts/slice_pin_slacks.sh` read the min view.
  - Each input check of the slice's views is a single figure written with
    ideal drive and without the 5% derates, so flat timing reads the
    slice's inputs with less setup slack than the views: 16.9 to 65.5 ps in
    run `top_reset_1` (28.5 to 65.5 ps at SS). Flat setup stays
    positive.
  - The unit's models carry no power or noise data, derates, CRPR, port
    drivers or loads; the resets' bounds appear as setup arcs; arcs
    through an SRAM rest on its typical-only view.
  - The view checks run at SS and FF; TT is not checked, and there is no
    shift TT model or SDC. The hand-off SDC is Tcl, as OpenSTA reads it.
- Flat timing's tightest slice budget margin is +16.1 ps (output minimum
  of `scan_*` at `u_slice3`, func FF), and flat hold over the whole unit is
  +5.6 ps at FF against sign-off's +7.6 ps.
- The top's worst register lies 23.6 um from a spare cluster against the
  stated 25 um, so a placement that moves registers near the sensor's
  keep-out by about 1 um fails `scripts/spare_table.sh`.
- The unit cell report attributes placed cells to units by name, and only
  registers, clock gates and macros keep their unit's name in the flat
  netlists: about two thirds of the placed cells stand in one row without
  a unit.
- `make filter-equiv` needs release 1.1's commit in the checkout's history,
  so it runs in `make signoff` and not in CI.
- Surviving mutants (record `mutants_2`). Top: 0 (`x_luma_last_q` stuck
  at 0) and 3 (an inside flag of slice 2's luma quad stuck at 1), which
  change no output at the top's ports under any legal input; the slice's
  own bench catches the second when it is made in the slice. Slice: 5 and
  102 (`hold_open` stuck at 0 in tag entries' gates) and 105 (the same in
  payload line 4) change only a register that a legal sequence loads again
  before it is read; 11 (bank 0's SRAM enabled while idle) changes `qd_y`
  only while `qd_y_valid` is low, where the interface specification leaves
  it undefined (section 10).

`signoff/pending` has no row.

## Use

Tools: the installed `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Tcl (`tclsh`) and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make check` | the test command: model tests, the filter against the model, four-state check, both benches, the decode rate, both placements with their checks (the SLVT share among them), early sign-off |
| `make signoff` | checks the Tcl files' structure, rebuilds every level to GDS, runs the whole sign-off of each, the project's own checks and the hand-off views (2 h 10 min on 15 cores in run `clean_rebuild_7`) |
| `make filter-compare`, `make filter-equiv` | the filter against the model's formula; the filter proved equal to release 1.1's (needs that commit in the history) |
| `make spare-table` | the spare cluster tables of both final levels into `build/spares/` |
| `make slvt-check` | the SLVT share of both final levels against the specification's 32% (the floorplan checks run it on the placed levels) |
| `make tcl-lint` | the structure check of every Tcl and SDC file (stray close braces, unfinished commands), also in CI |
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
