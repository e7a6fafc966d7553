# Ketou-TMU

Ketou-TMU is the compressed-frame reference sampler of a mobile GPU's texture
unit. It lets shaders sample video-decoder reference frames that are stored as
losslessly compressed 16x16 tiles, and returns one bilinear-filtered Y, Cb and
Cr sample per cycle on cache hits. The block is implemented on ASAP7 at
1.06 GHz (943 ps) as a top level (`ketou_tmu`) with four hardened slices
(`tmu_slice`) in two mirrored pairs around a horizontal spine, 34 SRAMs and
the analog team's thermal sensor as a black box.

The design is **not signed off** as a whole. The slice is: run
`slice_route_5` (commit `0848302`), built from synthesis in an empty folder,
ends in `SIGNOFF PASS tmu_slice`, with setup +14.3 ps at SS, hold +9.2 ps
at FF and VDD drop 0.393%. The last routed top with a whole sign-off run
(`top_route_2`) is built on an older slice. Its rebuild with the fixes for
that run reached ECO round 2 in run `top_route_4`, whose build was lost with
its machine, and run `top_route_5` (on the views of `slice_route_5`) met
setup at global route but its detailed routing did not converge, at a
power strap under the slices' pin edge; with the grid kept clear of that
edge, run `top_route_6` routed clean at +4.2 ps of setup (see Status). The figures in this file come from the runs that they name; the
README's own text is as of the commit that last changed it.

![Routed slice](doc/images/tmu_slice_routed.png)

The routed slice of run `slice_route_5`: the eight SRAMs along the north edge
and the decoder and read path below them.

## Targets and results

Figures come from the runs named in the last column, at the commits that the
run table (`runs/README.rst`) gives; bench figures are at the latest commit,
whose `make check` gives them again. Every figure that involves the SRAMs
rests on their typical-only models, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943 ps, WNS >= 0 | slice +14.3 ps; top -16.4 ps (miss) | `slice_route_5`, `top_route_2` |
| Hold, every corner | >= 0 | slice +9.2 ps at FF; top +0.7 ps at FF | same |
| Hit throughput | 1 sample per cycle | 1.000 | bench run `workload` |
| Hit latency | <= 11 cycles | 9 | bench run `workload` |
| Cells per slice, as placed | about 24,000 | 25,088 routed (19,642 placed) | `slice_route_5` |
| Top's own cells, as placed | about 17,000 | 24,513 placed, 27,966 at global route (over, see `top_place_1`) | `top_route_5` |
| Slice utilization | 56% start | 56.0% placed, 61.3% routed | `slice_route_5` |
| SLVT share | <= 32% of cells | slice 12.4% routed; top 7.6% routed (`top_route_2`), 8.1% placed (`top_route_5`) | `slice_route_5` and as named |
| Channel between slice columns | <= 10 um | 5.3 um | `top_route_2` |
| Static IR drop | <= 2% per rail (0.5% slice, 1.5% top) | slice 0.393% VDD, 0.375% VSS; top: VSS 7.79% (miss), two bump sites off their straps | `slice_route_5`, `top_route_2` |
| Clock-pin slew at TT | <= 60 ps | slice 44.0 ps; top 31.6 ps | same |
| DRC and LVS | clean | slice: 0 DRC beyond stock markers, LVS pass; top: 0 DRC beyond stock markers, LVS pass | same |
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
output difference). The routed top's whole run on this RTL is still to
come: a report from it may still call for an RTL change, under the rule
above. The slices' assertions wait for a 16-bit key that reset writes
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
  two scripted ECO rounds, fill, GDS and views, each stage saving a database.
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
  levels (runs `slice_route_2` and `top_route_2`: 9 top chains, 2,452 flops
  in each of chains 0 to 7 through the four slices, 0 mismatches) and of both
  placed levels (run `scan_shift_placed`).
- The top to GDS and its whole sign-off run (run `top_route_2`); clock tree
  figures of both routed levels (`make clock-tree`): slice skew 118 ps and
  insertion 293 ps at SS, top 157 ps and 435 ps, clock-pin slew at TT 41.8 ps
  and 53.1 ps (earliest to latest register arrival, so wider than sign-off's
  skew figure).

Open:
- The routed top with the fixes for run `top_route_2`: 1.8 um M8 and M9
  straps at 6 um and bumps on a 40 um grid for each rail, each as a 16 um
  pad (`signoff/ketou_tmu.bumps.toml`, written by `scripts/bump_sources.py`
  from the grid's `bumps.txt`); one useful-skew buffer at the sample
  register; clock gate delay chains built again at their measured stage
  delay; smaller delay cells on setup paths in the ECO; a 30 ps boundary
  hold margin; the slices' `scan_in` pins listed as inserted; the RTL of
  commit `33094d9`; the reset inputs' delay in the functional and shift
  SDC counted from the clock edge (they started 464 ps late, behind the
  shift mode's -89.2 ps); a scan stitch that ends chain 8 on no
  synchronizer's first stage. Run `top_route_4` routed with 0 violations
  and +3.0 ps of setup in the flow's timing and was in ECO round 2 when its
  machine was replaced; its build was lost. Run `top_route_5`, on the views
  of `slice_route_5`, met setup at global route (+9.8 ps at SS, hold -0.8 ps
  at FF before the ECO, no overflow), but its detailed routing stalled
  between 71 and 99 violations from its fourth iteration to its 27th and
  was stopped. All of them lay at the north slices' M5 pins, where a core
  M6 strap ran 0.15 um under the slices' pin edge with the M5 straps ending
  on it; the core's M5 and M6 straps now keep 1 um from each slice's pin
  edge (commit `b5e62f9`, see the run's record). Run `top_route_6`, the
  same placement and tree on that grid, routed with 0 violations after six
  iterations (+4.2 ps of setup at SS, TNS 0, hold -4.9 ps at SS and -1.1 ps
  at FF before the ECO); its ECO round 1 passed (731 hold buffers, 0
  routing violations), and round 2 and the finish were running when this
  README was last changed; the session's end stops them. No top has a
  sign-off result on these fixes yet: the next steps are the top's ECO
  rounds, finish and whole sign-off run, then `make flat-timing`,
  `make scan-shift` and `make clock-tree` on the result.
- The top's own cell count (24,513 placed in run `top_route_5`) is over its
  planned 17,000.
- Top (run `top_route_2`): 18 of 29 checks pass, among them routing, DRC,
  LVS, power, bench, coverage and mutants. It misses setup by 16.4 ps (a
  hold delay cell after the merge of the fill engine and `req_data` paths),
  port skew (62.9 ps against 47.2 ps, from the useful skew at the sample
  register), IR drop (VSS 7.79% against 1.5%; two bump sites lie off their
  straps), structure and slew (the old `scan_out[8]` buffer, which the
  stitch now removes), the shift SDC's reset bound against the max-delay
  limit, equivalence of the slices' `scan_in` pins, the RTL comparison
  (`l2_rd_ready` and 540 registers, not diagnosed), the sensor alarm's
  crossing entry, and gate-level runs started at all ones (a slice assertion
  before reset). `levels` stays open while the slice misses IR.
- Flat timing (`make flat-timing`, run `top_route_2`): setup -16.4 ps as at the
  top; boundary setup at least 103 ps; boundary hold 22.0 ps at FF into
  `u_slice2`, under the 25 ps margin; port hold -15.3 ps flat, because the SDC's
  reference register lies at the mean of all registers, the slices' included.
- Shift mode: with the reset bound back at 943 ps, flat timing of run
  `top_route_2` read shift setup -89.2 ps at SS on the `rst_n` paths (TNS
  -9,023 ps). The SDC now counts the reset inputs from the clock edge, where
  they had started 464 ps late; flat timing has not been run on it yet.

Every open sign-off check is listed in `signoff/pending` with its reason.

## Use

Tools: the installed `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make check` | the test command: model tests, four-state check, both benches, both placements with their checks, early sign-off |
| `make signoff` | rebuilds every level to GDS, runs the whole sign-off of each and the project's own checks (hours) |
| `make place-slice`, `make place-top` | build a level through detailed placement in `build/` |
| `make final-slice`, `make final-top` | build a level to its final database and GDS |
| `make views-slice` | the final slice's LEF and Liberty (SS, TT, FF, one session each), which the top's ECO, finish and sign-off read |
| `make views-slice-routed` | the same views of the routed slice before its ECO, which the top is synthesized, placed, clocked and routed with |
| `make clock-tree` | skew, insertion delay and clock-pin slew of both routed levels at SS, TT and FF |
| `make scan-shift` | shift simulation through every chain of both final netlists |
| `make flat-timing` | flat timing of the top with all four slices, both modes, SS and FF, from the whole sign-off runs |
| `make picture-top` | the placed top's picture |
| `make -f flow/slice.mk check-slice` | floorplan and scan targets of the placed slice |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files by `make check`.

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
