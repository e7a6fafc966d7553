# ============================================================================
# top.mk
# Make targets for the ketou_tmu top level
# ============================================================================

TOP_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD   ?= $(TOP_DIR)/build/ketou_tmu
TOP_CONFIG  := $(TOP_DIR)/flow/top/config.mk
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/ketou_tmu/base

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS with '=', so the
# full list has to come from the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The slice's final views serve the top's ECO and finish. Synthesis,
# placement, the clock tree and routing read the views of the routed slice
# before its ECO, so that the top need not wait for the slice's ECO; the
# check run sets both to the placed slice's estimated views. The sensor's
# views come from views/.
TOP_SLICE_VIEWS       ?= $(TOP_DIR)/build/tmu_slice/views
TOP_SLICE_EARLY_VIEWS ?= $(TOP_DIR)/build/tmu_slice/views_routed
TOP_SENSOR_VIEWS ?= $(TOP_DIR)/views

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(TOP_CONFIG) \
            DONT_USE_CELLS="$(TOP_DONT_USE)" \
            SLICE_VIEWS=$(TOP_SLICE_EARLY_VIEWS) \
            SENSOR_VIEWS=$(TOP_SENSOR_VIEWS) \
            WORK_HOME=$(TOP_BUILD)/orfs \
            NUM_CORES=4

# OpenROAD's thread count is fixed, so that runs repeat exactly.
TOP_THREADS := 8

TOP_TIME     = /usr/bin/time -f "%e s elapsed, %M kB peak"
TOP_OPENROAD_WITH = cd $(TOP_DIR) && TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(1) \
                    SENSOR_VIEWS=$(TOP_SENSOR_VIEWS) $(TOP_TIME) openroad -no_init -threads $(TOP_THREADS) -exit
TOP_OPENROAD       = $(call TOP_OPENROAD_WITH,$(TOP_SLICE_EARLY_VIEWS))
TOP_OPENROAD_FINAL = $(call TOP_OPENROAD_WITH,$(TOP_SLICE_VIEWS))

.PHONY: synth-top floorplan-top place-top check-top

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

TOP_RTL   := $(wildcard $(TOP_DIR)/rtl/*.sv)
TOP_VIEWS := $(wildcard $(TOP_SLICE_EARLY_VIEWS)/tmu_slice.lef $(TOP_SLICE_EARLY_VIEWS)/tmu_slice_SS.lib \
                        $(TOP_SENSOR_VIEWS)/thermal_sensor.lef $(TOP_SENSOR_VIEWS)/thermal_sensor_ss.lib)

# Every stage reads the views, the functional SDC and the shared scripts.
TOP_STAGE := $(TOP_DIR)/flow/top/setup.tcl $(TOP_DIR)/constraints/ketou_tmu.func.sdc \
             $(wildcard $(TOP_DIR)/flow/common/*.tcl)

$(TOP_BUILD)/synth.odb: $(TOP_RTL) $(TOP_VIEWS) $(TOP_CONFIG) $(TOP_DIR)/constraints/ketou_tmu.func.sdc
	mkdir -p $(TOP_BUILD)
	TMPDIR=/tmp $(TOP_TIME) $(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/synth.odb
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v
	grep -A60 "=== ketou_tmu ===" $(TOP_BUILD)/orfs/reports/asap7/ketou_tmu/base/synth_stat.txt \
	  | grep -m1 "cells" | tee $(TOP_BUILD)/synth_cells.txt

synth-top: $(TOP_BUILD)/synth.odb

# ----------------------------------------------------------------------------
# Floorplan, scan and power
# ----------------------------------------------------------------------------

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.odb $(TOP_DIR)/flow/top/floorplan.tcl $(TOP_STAGE)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/floorplan.log flow/top/floorplan.tcl

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/floorplan.odb $(TOP_DIR)/flow/top/scan.tcl $(TOP_STAGE)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/scan.log flow/top/scan.tcl

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/scan.odb $(TOP_DIR)/flow/top/pdn.tcl $(TOP_STAGE)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/pdn.log flow/top/pdn.tcl

floorplan-top: $(TOP_BUILD)/pdn.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/pdn.odb $(TOP_DIR)/flow/top/global_place.tcl $(TOP_STAGE)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/global_place.log flow/top/global_place.tcl

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/global_place.odb $(TOP_DIR)/flow/top/detail_place.tcl $(TOP_STAGE)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/detail_place.log flow/top/detail_place.tcl

place-top: $(TOP_BUILD)/placed.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-top: $(TOP_BUILD)/placed.odb
	$(TOP_OPENROAD) scripts/check_top_floorplan.tcl
	bash scripts/spare_table.sh top $(TOP_BUILD)/placed.odb $(TOP_BUILD)/spares_placed.rst
	env SLVT_CHECK_DB=$(abspath $(TOP_BUILD)/placed.odb) SLVT_CHECK_LABEL=top \
	  openroad -no_init -no_splash -exit scripts/check_slvt.tcl

# ----------------------------------------------------------------------------
# Clock tree, routing and final layout
# ----------------------------------------------------------------------------

# The late stages load the SS and FF views together: the clock tree and
# routing the early ones, the ECO and finish the final ones.
TOP_LATE_COMMON := $(TOP_DIR)/flow/top/corners.tcl $(TOP_DIR)/constraints/ketou_tmu.func.sdc \
                   $(wildcard $(TOP_DIR)/flow/common/*.tcl)
TOP_LATE := $(TOP_LATE_COMMON) \
            $(wildcard $(TOP_SLICE_EARLY_VIEWS)/tmu_slice_SS.lib $(TOP_SLICE_EARLY_VIEWS)/tmu_slice_FF.lib \
                       $(TOP_SLICE_EARLY_VIEWS)/tmu_slice_SS_min.lib $(TOP_SLICE_EARLY_VIEWS)/tmu_slice_FF_min.lib \
                       $(TOP_SLICE_EARLY_VIEWS)/tmu_slice_SS.arrival $(TOP_SLICE_EARLY_VIEWS)/tmu_slice_FF.arrival)
TOP_LATE_FINAL := $(TOP_LATE_COMMON) \
            $(wildcard $(TOP_SLICE_VIEWS)/tmu_slice_SS.lib $(TOP_SLICE_VIEWS)/tmu_slice_FF.lib \
                       $(TOP_SLICE_VIEWS)/tmu_slice_SS_min.lib $(TOP_SLICE_VIEWS)/tmu_slice_FF_min.lib)

.PHONY: cts-top route-top final-top final-picture-top

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/placed.odb $(TOP_DIR)/flow/top/cts.tcl $(TOP_LATE)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/cts.log flow/top/cts.tcl

cts-top: $(TOP_BUILD)/cts.odb

# The cells that the ECO rounds' router named in DRT-1231 belong to one
# routing, so a new routing starts without them (run top_route_7's rounds
# read the three names of run top_route_6).
$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/cts.odb $(TOP_DIR)/flow/top/route.tcl $(TOP_DIR)/flow/top/repairs.tcl $(TOP_LATE)
	rm -f $(TOP_BUILD)/eco.no_access
	$(TOP_OPENROAD) -log $(TOP_BUILD)/route.log flow/top/route.tcl

route-top: $(TOP_BUILD)/routed.odb

# Two ECO rounds on the routed top, each on the extraction of the database
# before it (routed.spef comes from the routing session, after its write).
# A round with nothing to repair writes its input unchanged. Each round's
# result is extracted and checked (flow/common/eco_check.tcl) before the next
# round or the finish reads it.
.PHONY: eco-top
# A round that stops on DRT-1231 exits with 3 after naming the cell, and runs
# again with the nets of the cells around it freed; its third and last
# attempt frees every signal net.
TOP_ECO = cd $(TOP_DIR) && for attempt in 1 2 3; do \
            ECO_REROUTE_ALL=$$([ $$attempt -eq 3 ] && echo 1 || echo 0) \
            ECO_IN=$(1) ECO_SPEF=$(2) ECO_OUT=$(3) TOP_BUILD=$(TOP_BUILD) \
            SLICE_VIEWS=$(TOP_SLICE_VIEWS) SENSOR_VIEWS=$(TOP_SENSOR_VIEWS) $(TOP_TIME) \
            openroad -no_init -threads $(TOP_THREADS) -exit -log $(basename $(3)).log flow/top/eco.tcl; \
            status=$$?; [ $$status -eq 0 ] && exit 0; \
            instance=$$(scripts/drt1231_instance.sh $(basename $(3)).log) || exit $$status; \
            echo "$$instance" >> $(TOP_BUILD)/eco.no_access; \
            echo "eco: DRT-1231 at $$instance, the round runs again"; \
          done; exit 1

$(TOP_BUILD)/routed.spef: $(TOP_BUILD)/routed.odb

TOP_EXTRACT = cd $(TOP_DIR) && echo 'source flow/common/kit.tcl; read_db $(1); kit_extract $(2)' \
                | openroad -no_init -no_splash -exit -threads $(TOP_THREADS) > $(basename $(2))_extract.log 2>&1

TOP_ECO_CHECK = cd $(TOP_DIR) && CHECK_DB=$(1) CHECK_SPEF=$(basename $(1)).spef CHECK_CHANGED=$(basename $(1)).changed \
                  TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(TOP_SLICE_VIEWS) SENSOR_VIEWS=$(TOP_SENSOR_VIEWS) \
                  openroad -no_init -threads $(TOP_THREADS) -exit -log $(basename $(1))_check.log flow/top/eco_check.tcl

TOP_ECO_CHECK_SCRIPTS := $(TOP_DIR)/flow/top/eco_check.tcl $(TOP_DIR)/flow/common/eco_check.tcl

$(TOP_BUILD)/eco1.spef: $(TOP_BUILD)/eco1.odb $(TOP_DIR)/flow/common/kit.tcl
	$(call TOP_EXTRACT,$<,$@)

$(TOP_BUILD)/eco.spef: $(TOP_BUILD)/eco.odb $(TOP_DIR)/flow/common/kit.tcl
	$(call TOP_EXTRACT,$<,$@)

$(TOP_BUILD)/eco1.checked: $(TOP_BUILD)/eco1.spef $(TOP_ECO_CHECK_SCRIPTS) $(TOP_LATE_FINAL)
	$(call TOP_ECO_CHECK,$(TOP_BUILD)/eco1.odb)
	touch $@

$(TOP_BUILD)/eco.checked: $(TOP_BUILD)/eco.spef $(TOP_ECO_CHECK_SCRIPTS) $(TOP_LATE_FINAL)
	$(call TOP_ECO_CHECK,$(TOP_BUILD)/eco.odb)
	touch $@

$(TOP_BUILD)/eco1.odb: $(TOP_BUILD)/routed.odb $(TOP_BUILD)/routed.spef $(TOP_DIR)/flow/top/eco.tcl \
                       $(TOP_DIR)/flow/top/repairs.tcl $(TOP_LATE_FINAL)
	$(call TOP_ECO,$(TOP_BUILD)/routed.odb,$(TOP_BUILD)/routed.spef,$@)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco1.odb $(TOP_BUILD)/eco1.spef $(TOP_BUILD)/eco1.checked \
                      $(TOP_DIR)/flow/top/eco.tcl $(TOP_DIR)/flow/top/repairs.tcl $(TOP_LATE_FINAL)
	$(call TOP_ECO,$(TOP_BUILD)/eco1.odb,$(TOP_BUILD)/eco1.spef,$@)

eco-top: $(TOP_BUILD)/eco.checked

# The slices' GDS is merged into the top's, so the final layout waits for it.
TOP_SLICE_GDS := $(TOP_DIR)/build/tmu_slice/final.gds

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef &: $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.checked $(TOP_DIR)/flow/top/finish.tcl $(TOP_LATE_FINAL) $(TOP_SLICE_GDS)
	$(TOP_OPENROAD_FINAL) -log $(TOP_BUILD)/finish.log flow/top/finish.tcl

final-top: $(TOP_BUILD)/final.gds

TOP_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_PICTURE_LEFS := $(TOP_KIT_LEF)/asap7_tech_1x_201209.lef \
                    $(foreach vt,L R SL,$(TOP_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(TOP_KIT_LEF)/fakeram7_256x32.lef \
                    $(TOP_SENSOR_VIEWS)/thermal_sensor.lef \
                    $(TOP_SLICE_VIEWS)/tmu_slice.lef

final-picture-top: $(TOP_BUILD)/final.odb
	klayout -zz -r $(TOP_DIR)/scripts/layout_picture.py -rd design=$(TOP_BUILD)/final.def \
	  -rd lefs="$(TOP_PICTURE_LEFS)" -rd png=$(TOP_BUILD)/final.png
