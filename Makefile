# ============================================================================
# Makefile
# Ketou-TMU build, checks and hand-off views
# ============================================================================

SHELL        := /bin/bash
NUM_CORES    ?= 4
export NUM_CORES

.PHONY: all ci check signoff model-test filter-compare filter-equiv tcl-lint four-state scan-shift slvt-check spare-table flat-timing slice-views-check slice-pin-slacks decode-rate sensor-check clock-tree bench-top bench-slice early-slice early-top picture-top clean

all: place-slice place-top

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

include flow/slice.mk
include flow/top.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

model-test:
	python3 -m pytest -q tests/model

# The filter against the model's formula over every corner pattern and ten
# million random inputs, and proved equal to release 1.1's filter
filter-compare:
	bash scripts/filter_compare.sh

filter-equiv:
	bash scripts/filter_equiv.sh

# Structure of every Tcl and SDC file in the repository (stray close braces,
# unfinished commands), so that a broken script stops CI rather than a build
tcl-lint:
	tclsh scripts/tcl_lint.tcl $$(git ls-files '*.tcl' '*.sdc')

four-state:
	bash scripts/four_state.sh

# Both read the final databases and the whole sign-off runs' netlists and
# parasitics, so they follow make signoff rather than CI.
scan-shift:
	bash scripts/scan_shift.sh

scan-shift-placed: place-slice place-top-check
	bash scripts/scan_shift.sh --slice-odb build/tmu_slice/3_2_detail_place.odb --top-odb build/ketou_tmu_check/placed.odb

# Spare cell tables of both final levels, for the integration notes
spare-table:
	bash scripts/spare_table.sh slice build/tmu_slice/final.odb build/spares/tmu_slice_spares.rst
	bash scripts/spare_table.sh top build/ketou_tmu/final.odb build/spares/ketou_tmu_spares.rst

# SLVT share of both final levels against the specification's limit. The
# floorplan checks run it on the placed levels.
slvt-check:
	env SLVT_CHECK_DB=build/tmu_slice/final.odb SLVT_CHECK_LABEL=slice \
	  openroad -no_init -no_splash -exit scripts/check_slvt.tcl
	env SLVT_CHECK_DB=build/ketou_tmu/final.odb SLVT_CHECK_LABEL=top \
	  openroad -no_init -no_splash -exit scripts/check_slvt.tcl

# Skew, insertion delay and clock-pin slew of both routed levels at every
# corner, from the final databases and their extraction.
clock-tree:
	bash scripts/clock_tree.sh

flat-timing:
	bash scripts/flat_timing.sh

# The slice's views and min views in a register wrapper against the slice's
# own routed timing, from its whole sign-off run
slice-views-check:
	bash scripts/check_slice_views.sh build/tmu_slice/views build/signoff/tmu_slice build/slice_views_check

# The top's slack at the slice pins as sign-off times it, with the slice's
# min views added, and flat, by copy and port group. A record, not a gate.
slice-pin-slacks:
	bash scripts/slice_pin_slacks.sh build/signoff/ketou_tmu build/signoff/tmu_slice build/tmu_slice/views build/slice_pin_slacks

# Thermal sensor timing, keep-out and rail, from the final top and its
# whole sign-off run
sensor-check:
	bash scripts/sensor_check.sh

# Decoder cycles per tile at three decode widths (16 as built, 8 and 4)
decode-rate:
	bash scripts/decode_rate.sh

# The goals wait for the whole run, since the die-area goal needs the layout.
bench-top:
	signoff run signoff/ketou_tmu.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ketou_tmu.function

bench-slice:
	signoff run signoff/tmu_slice.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/tmu_slice.function

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

early-slice: place-slice
	signoff run signoff/tmu_slice.toml -j 4 --early build/tmu_slice/3_2_detail_place.odb

# The check run places the top in a folder of its own, with the placed
# slice's estimated views, so that it never waits for the slice's routing.
CHECK_TOP := TOP_BUILD=$(CURDIR)/build/ketou_tmu_check TOP_SLICE_VIEWS=$(CURDIR)/build/tmu_slice/views_placed \
             TOP_SLICE_EARLY_VIEWS=$(CURDIR)/build/tmu_slice/views_placed

place-top-check: views-slice-placed
	$(MAKE) --no-print-directory -f flow/top.mk place-top check-top $(CHECK_TOP)

early-top: place-top-check
	signoff run signoff/ketou_tmu.toml -j 4 --early build/ketou_tmu_check/placed.odb

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef \
                $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(KIT_LEF)/fakeram7_256x32.lef \
                views/thermal_sensor.lef \
                build/tmu_slice/views/tmu_slice.lef

picture-top: place-top
	echo 'read_db build/ketou_tmu/placed.odb; write_def build/ketou_tmu/placed.def' \
	  | openroad -no_init -no_splash -exit > build/ketou_tmu/picture.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd design=build/ketou_tmu/placed.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd png=build/ketou_tmu/placed.png

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Three lanes run side by side: function checks of each level, and the flow.
CHECK_LANES := model-test,filter-compare,four-state,bench-top \
               tcl-lint,bench-slice,decode-rate \
               place-slice,check-slice,early-slice,views-slice-placed,place-top-check,early-top,scan-shift-placed

check:
	bash scripts/run_checks.sh $(CHECK_LANES)

ci:
	bash .ci/run

# ----------------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# ----------------------------------------------------------------------------

# Levels in order: the slice to its routing and the views of the routed
# slice; then, side by side, the slice's ECO, GDS and final views (6 threads)
# and the top's synthesis to routing on the routed slice's views (8
# threads); then, side by side, the slice's whole run (6 checks at a time)
# and the top's two ECO rounds and GDS on the final views; then the top's
# whole run, the project's own checks on the results and the hand-off views.
# A stage that fails stops the command.
signoff:
	$(MAKE) --no-print-directory tcl-lint
	$(MAKE) --no-print-directory route-slice views-slice-routed
	$(MAKE) --no-print-directory -j 2 final-slice-views route-top
	$(MAKE) --no-print-directory -j 2 signoff-slice final-top
	signoff run signoff/ketou_tmu.toml -j 8
	$(MAKE) --no-print-directory -f flow/slice.mk check-slice
	$(MAKE) --no-print-directory -f flow/top.mk check-top
	$(MAKE) --no-print-directory four-state filter-compare filter-equiv scan-shift slvt-check clock-tree flat-timing sensor-check slice-views-check slice-pin-slacks spare-table
	$(MAKE) --no-print-directory -j 2 handoff

.PHONY: final-slice-views signoff-slice
final-slice-views: final-slice views-slice

signoff-slice: final-slice views-slice
	signoff run signoff/tmu_slice.toml -j 6

clean:
	rm -rf build/*
