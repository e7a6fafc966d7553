# Ketou-TMU

Ketou-TMU is the compressed-frame reference sampler of a mobile GPU's texture
unit. It lets shaders sample video-decoder reference frames that are stored as
losslessly compressed 16x16 tiles, and returns one bilinear-filtered Y, Cb and
Cr sample per cycle on cache hits. The block is implemented on ASAP7 at
1.06 GHz (943 ps) as a top level (`ketou_tmu`) with four hardened slices
(`tmu_slice`) in two mirrored pairs around a horizontal spine, 34 SRAMs and
the analog team's thermal sensor as a black box.

The design is **not signed off**. Both levels are synthesized and placed at
full size on their designed floorplans. The slice is routed to GDS and has
been through the whole sign-off, which it misses on IR drop and by a few
picoseconds of timing. The top is routed to GDS, and sign-off's timing of it
misses setup by 31.6 ps and hold by 14.2 ps; its whole sign-off is open (see
Status).

![Placed top level](doc/images/ketou_tmu_placed.png)

The placed top level: slices 0 and 1 above the spine in R0, slices 2 and 3
below in MX, the header SRAMs at the spine's west end and the sensor with its
keep-out at the centre (run `top_place_2`).

## Targets and results

Figures come from the runs named in the last column. Placement runs are at
commit `e613a09`, the slice's route at `b44f3bc` (same RTL), and bench figures
at the latest commit, whose `make check` gives them again. Placement figures use ideal clocks and estimated parasitics,
and every figure that involves the SRAMs rests on their typical-only models,
so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943 ps, WNS >= 0 | slice +13.8 ps, top -0.5 ps (placed) | `slice_place_1`, `top_place_2` |
| Hold at placement | >= 0 | slice +10.7 ps, top +10.6 ps | same |
| Hit throughput | 1 sample per cycle | 1.000 | bench run `workload` |
| Hit latency | <= 11 cycles | 9 | bench run `workload` |
| Cells per slice, as placed | about 24,000 | 19,720 | `slice_place_1` |
| Top's own cells, as placed | about 17,000 | 24,846 (over, see `top_place_1`) | `top_place_2` |
| Slice utilization | 56% start | 55.8% | `slice_place_1` |
| SLVT share | <= 32% of cells | slice 17.9%, top 7.8% | same |
| Channel between slice columns | <= 10 um | 5.3 um | `top_place_2` |
| Static IR drop | <= 2% per rail (0.5% slice, 1.5% top) | slice 1.92% (miss), top not run | `slice_route_1` |
| Slice, routed, setup / hold | >= 0 | -2.3 ps at SS / -5.6 ps at FF (miss) | `slice_route_1` |
| Slice, routed, DRC and LVS | clean | 0 DRC markers beyond stock, LVS pass | `slice_route_1` |
| Top, routed, setup / hold | >= 0 | -31.6 ps at SS / -14.2 ps at SS (miss) | `top_route_1` |
| Pointer loop alone | closes at 943 ps | +329 ps | `loop_alone` |

## Status

Closed:
- Specification, interface, design review and integration notes in `doc/`.
- Python reference model with hand-worked cases (`model/`, `tests/`).
- Full RTL of both levels in `rtl/`, at full size: four slices and all 34
  SRAMs from the first synthesis.
- Self-checking testbench in `tb/`: eleven runs pass on the RTL at both levels,
  with 1.000 samples per cycle and a hit latency of 9 cycles. Coverage passes
  at both levels. Mutation testing catches 28 of 30 at both levels, against
  26 (run `mutants_1`), with the slice's own bench at its ports.
- Four-state reset check (`scripts/four_state.sh`).
- Sensor LEF, Liberty (SS, TT, FF) and model, SRAM simulation models.
- Constraints for both levels in both modes (`constraints/`).
- Flow through synthesis (OpenROAD-flow-scripts), then the project's own
  floorplan, scan swap and stitch, power grid, global and detailed placement
  stages, each saving a database. A gate stops placement on unmatched
  constraints, unconstrained endpoints, illegal macros and unconnected
  supplies (run `slice_place_gate`).
- Early sign-off (`signoff run --early`) passes at both levels on the placed
  databases, and both floorplan checks pass.
- `make check` passes in a clean clone, with an empty HOME, in about 12
  minutes on 15 cores.
- Slice clock tree, routing, ECO, fill and GDS; the slice's whole sign-off run
  passes 22 checks, among them routing, DRC, LVS, equivalence and power, and
  gate-level runs pass on its synthesized and final netlists.
- Scan shift simulation through every chain of both placed levels (run
  `scan_shift_placed`).

Open:
- The top's own cell count (24,846 placed) is over its planned 17,000; the
  slice (19,720) is under its planned 24,000.
- Slice: IR drop, the last picoseconds of setup and hold, one clock-pin slew,
  and a rebuild with the corrected scan stitch (run `slice_route_1`).
- Top: routed to GDS with 5 router markers (run `top_route_1`); sign-off's
  timing misses setup by 31.6 ps and hold by 14.2 ps, shift mode by 143.7 ps on
  `rst_n` paths, and 34 pins miss the slew limit. The whole sign-off of the top
  has not run.
- Flat timing across the hierarchy (`scripts/flat_timing.sh` is written and
  waits for both levels' whole runs), the scan shift simulation of the final
  netlists, the top's gate-level runs, and RTL freeze.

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
| `make views-slice` | estimated slice LEF and Liberty for the top |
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
