# Ketou-TMU

Ketou-TMU is the compressed-frame reference sampler of a mobile GPU's texture
unit. It lets shaders sample video-decoder reference frames that are stored as
losslessly compressed 16x16 tiles, and returns one bilinear-filtered Y, Cb and
Cr sample per cycle on cache hits. The block is implemented on ASAP7 at
1.06 GHz (943 ps) as a top level (`ketou_tmu`) with four hardened slices
(`tmu_slice`) in two mirrored pairs around a horizontal spine, 34 SRAMs and
the analog team's thermal sensor as a black box.

The design is **not signed off** as a whole. The slice is: run
`slice_route_4` (commit `7dc43ec`) ends in `SIGNOFF PASS tmu_slice`, with
setup +5.2 ps at SS and VDD drop 0.398%. The last routed top with a whole
sign-off run (`top_route_2`) is built on an older slice; the top's rebuild
with the fixes for that run (`top_route_4`, on the views of
`slice_route_4` from its ECO rounds on) is in progress (see Status).

![Routed slice](doc/images/tmu_slice_routed.png)

The routed slice of run `slice_route_4`: the eight SRAMs along the north edge
and the decoder and read path below them.

## Targets and results

Figures come from the runs named in the last column, at the commits that the
run table (`runs/README.rst`) gives; bench figures are at the latest commit,
whose `make check` gives them again. Every figure that involves the SRAMs
rests on their typical-only models, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943 ps, WNS >= 0 | slice +5.2 ps; top -16.4 ps (miss) | `slice_route_4`, `top_route_2` |
| Hold, every corner | >= 0 | slice +8.6 ps at FF; top +0.7 ps at FF | same |
| Hit throughput | 1 sample per cycle | 1.000 | bench run `workload` |
| Hit latency | <= 11 cycles | 9 | bench run `workload` |
| Cells per slice, as placed | about 24,000 | 24,815 routed (19,720 placed) | `slice_route_4` |
| Top's own cells, as placed | about 17,000 | 24,762 placed (over, see `top_place_1`) | `top_route_2` |
| Slice utilization | 56% start | 55.8% placed, 61.5% routed | `slice_route_2` |
| SLVT share | <= 32% of cells | slice 22.7%, top 7.6% | same |
| Channel between slice columns | <= 10 um | 5.3 um | `top_route_2` |
| Static IR drop | <= 2% per rail (0.5% slice, 1.5% top) | slice 0.398% VDD, 0.381% VSS; top: VSS 7.79% (miss), two bump sites off their straps | `slice_route_4`, `top_route_2` |
| Clock-pin slew at TT | <= 60 ps | slice 40.0 ps; top 31.6 ps | same |
| DRC and LVS | clean | slice: 0 DRC beyond stock markers, LVS pass; top: 0 DRC beyond stock markers, LVS pass | same |
| Pointer loop alone | closes at 943 ps | +329 ps | `loop_alone` |

## Status

RTL freeze: **not declared** yet. The last RTL change is commit `33094d9`:
the fill engine's `state` and `fill_slice` keep their binary encoding
(`fsm_encoding = "none"`) and the four slice reset copies and `rd_ready_q`
are kept apart, because synthesis had re-encoded and merged them, so that
the top's RTL comparison of run `top_route_2` could not pair registers (a
Verilator co-simulation of that RTL against its `synth.v` had found no
output difference). With the change, sign-off's `rtl` check passes 6 of 6
items on the newly synthesized top (a probe with `synth.odb` as the layout);
the routed top's whole run is still to come, and the freeze waits for it.
The slices' assertions wait for a 16-bit key that reset writes (commit
`3ac4a42`); the key has no load, but the assertion code reaches the mapper,
so a synthesis of today's slice RTL gives 19,973 cells against the 20,152 of
the netlist in runs `slice_route_3` and `slice_route_4` (same 3,750
flip-flops; the same file here and in CI). That netlist passes the RTL
comparison against today's RTL. Coverage (90% of lines and branches) runs
in CI at both levels.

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
- The slice's whole sign-off (run `slice_route_4`): `SIGNOFF PASS tmu_slice`,
  27 checks pass and six are not applicable.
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
- Top rebuild on `slice_route_3` with the fixes for run `top_route_2`: 1.8 um
  M8 and M9 straps at 6 um and bumps on a 40 um grid for each rail, each as a
  16 um pad (`signoff/ketou_tmu.bumps.toml`, written by
  `scripts/bump_sources.py` from the grid's `bumps.txt`); one useful-skew
  buffer at the sample register; clock gate delay chains built again at
  their measured stage delay; smaller delay cells on setup paths in the ECO;
  a 30 ps boundary hold margin; the slices' `scan_in` pins listed as inserted.
  The rebuild (run `top_route_3`) routed with 0 violations at -38.3 ps of
  setup in the flow's timing and was stopped in its first ECO round, so it
  has no sign-off result; its stages up to routing are saved for the next
  round.
- The top's own cell count (24,762 placed) is over its planned 17,000.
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
- RTL freeze (above).
- Shift mode: with the reset bound back at 943 ps, flat timing reads shift
  setup -89.2 ps at SS on the `rst_n` paths (TNS -9,023 ps); the reset's
  fanout in test mode must be buffered or pipelined.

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
