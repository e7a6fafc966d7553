# ============================================================================
# slice.mk
# tmu_slice build targets from synthesis to GDS
# ============================================================================

# Another folder may be named for a second build beside the first.
SLICE_BUILD     ?= build/tmu_slice
SLICE_ORFS      := $(SLICE_BUILD)/orfs/results/asap7/tmu_slice/base
SLICE_VIEW_DIR  := $(SLICE_BUILD)/views
SLICE_CONFIG    := flow/slice/config.mk
SLICE_THREADS   := 6

# The platform overwrites DONT_USE_CELLS, so the list must come from make's
# command line to keep DFFHQx4 out of mapping.
SLICE_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# WORK_HOME follows SLICE_BUILD: the configuration's own value, build/tmu_slice,
# sent a second build's synthesis into the first build's folder.
# SLICE_DELAY_TARGET=0 synthesizes the slice without ABC's delay target. make
# does not see the switch change, so each setting needs a folder of its own.
SLICE_ORFS_MAKE  = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) \
                   WORK_HOME=$(abspath $(SLICE_BUILD))/orfs \
                   NUM_CORES=$(SLICE_THREADS) \
                   DONT_USE_CELLS="$(SLICE_DONT_USE)" \
                   $(if $(SLICE_DELAY_TARGET),SLICE_DELAY_TARGET=$(SLICE_DELAY_TARGET))

SLICE_OPENROAD   = env SLICE_BUILD=$(abspath $(SLICE_BUILD)) \
                   PROJECT_ROOT=$(CURDIR) \
                   openroad -no_init -no_splash -exit -threads $(SLICE_THREADS)

SLICE_TIME       = /usr/bin/time -f "%e s elapsed, %M kB peak"

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice eco-slice final-slice picture-slice views-slice check-slice

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth-slice: $(SLICE_BUILD)/1_synth.odb

# The slice is synthesized from its own modules only, so a change to a
# top-level unit leaves it alone.
SLICE_RTL := $(foreach module,tmu_pkg tmu_slice tmu_tag_store tmu_quad_select tmu_luma_banks \
               tmu_chroma_banks tmu_tile_decoder tmu_payload_buffer tmu_bit_pointer \
               tmu_residual_unpack tmu_sram_256x32 tmu_sram_64x64_2p tmu_clock_gate,rtl/$(module).sv)

$(SLICE_BUILD)/1_synth.odb: $(SLICE_CONFIG) constraints/tmu_slice.func.sdc $(SLICE_RTL)
	mkdir -p $(SLICE_BUILD)/logs
	$(SLICE_TIME) $(SLICE_ORFS_MAKE) synth
	cp $(SLICE_ORFS)/1_synth.odb $@
	cp $(SLICE_ORFS)/1_2_yosys.v $(SLICE_BUILD)/synth.v
	$(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/1_synth_report.log flow/slice/synth_report.tcl

# ----------------------------------------------------------------------------
# Floorplan, scan and power grid
# ----------------------------------------------------------------------------

floorplan-slice: $(SLICE_BUILD)/2_3_pdn.odb

$(SLICE_BUILD)/2_1_floorplan.odb: $(SLICE_BUILD)/1_synth.odb flow/slice/floorplan.tcl flow/common/kit.tcl flow/common/scan_swap.tcl flow/common/spares.tcl
	$(SLICE_TIME) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/2_1_floorplan.log flow/slice/floorplan.tcl

$(SLICE_BUILD)/2_2_scan.odb: $(SLICE_BUILD)/2_1_floorplan.odb flow/slice/scan.tcl flow/common/scan_swap.tcl
	$(SLICE_TIME) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/2_2_scan.log flow/slice/scan.tcl

$(SLICE_BUILD)/2_3_pdn.odb: $(SLICE_BUILD)/2_2_scan.odb flow/slice/pdn.tcl
	$(SLICE_TIME) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/2_3_pdn.log flow/slice/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place-slice: $(SLICE_BUILD)/3_2_detail_place.odb

$(SLICE_BUILD)/3_1_global_place.odb: $(SLICE_BUILD)/2_3_pdn.odb flow/slice/global_place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl flow/common/gate.tcl constraints/tmu_slice.func.sdc
	$(SLICE_TIME) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/3_1_global_place.log flow/slice/global_place.tcl

$(SLICE_BUILD)/3_2_detail_place.odb: $(SLICE_BUILD)/3_1_global_place.odb flow/slice/detail_place.tcl flow/common/gate.tcl
	$(SLICE_TIME) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/3_2_detail_place.log flow/slice/detail_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts-slice: $(SLICE_BUILD)/4_cts.odb

$(SLICE_BUILD)/4_cts.odb: $(SLICE_BUILD)/3_2_detail_place.odb flow/slice/cts.tcl constraints/tmu_slice.func.sdc
	$(SLICE_TIME) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/4_cts.log flow/slice/cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

route-slice: $(SLICE_BUILD)/5_route.odb

$(SLICE_BUILD)/5_route.odb: $(SLICE_BUILD)/4_cts.odb flow/slice/route.tcl constraints/tmu_slice.func.sdc
	$(SLICE_TIME) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/5_route.log flow/slice/route.tcl

# ----------------------------------------------------------------------------
# ECO on the routed slice
# ----------------------------------------------------------------------------

eco-slice: $(SLICE_BUILD)/5_eco.odb

# Each round reads the extraction of the database before it, from a session
# of its own, because extraction drops the router's patches from the
# database it runs in. Round 2 repairs what round 1's rerouting moved, and
# writes round 1's database unchanged if nothing is left.
# A round that stops on DRT-1231 exits with 3 after naming the cell, and runs
# again with that cell's nets freed, three times at most.
# The instance is read from the log after the session has ended, since the
# session's own reading of its log missed the line, which was not yet written.
SLICE_ECO = log=$(SLICE_BUILD)/logs/$(notdir $(basename $(3))).log; \
            for attempt in 1 2 3; do \
              $(SLICE_TIME) env ECO_IN=$(abspath $(1)) ECO_SPEF=$(abspath $(2)) ECO_OUT=$(abspath $(3)) \
              $(SLICE_OPENROAD) -log $$log flow/slice/eco.tcl; \
              status=$$?; [ $$status -eq 0 ] && exit 0; \
              instance=$$(scripts/drt1231_instance.sh $$log) || exit $$status; \
              echo "$$instance" >> $(SLICE_BUILD)/eco.no_access; \
              echo "eco: DRT-1231 at $$instance, the round runs again"; \
            done; exit 1

$(SLICE_BUILD)/%.spef: $(SLICE_BUILD)/%.odb flow/common/kit.tcl
	echo 'source flow/common/kit.tcl; read_db $<; kit_extract $@' \
	  | openroad -no_init -no_splash -exit -threads $(SLICE_THREADS) > $(SLICE_BUILD)/logs/$*_extract.log 2>&1

$(SLICE_BUILD)/5_eco1.odb: $(SLICE_BUILD)/5_route.odb $(SLICE_BUILD)/5_route.spef flow/slice/eco.tcl constraints/tmu_slice.func.sdc
	$(call SLICE_ECO,$(SLICE_BUILD)/5_route.odb,$(SLICE_BUILD)/5_route.spef,$@)

$(SLICE_BUILD)/5_eco.odb: $(SLICE_BUILD)/5_eco1.odb $(SLICE_BUILD)/5_eco1.spef $(SLICE_BUILD)/5_eco1.checked \
                          flow/slice/eco.tcl constraints/tmu_slice.func.sdc
	$(call SLICE_ECO,$(SLICE_BUILD)/5_eco1.odb,$(SLICE_BUILD)/5_eco1.spef,$@)

# Each round's result is checked on its extraction: no slew, capacitance or
# fanout violation and no setup miss on a cell that the round changed.
$(SLICE_BUILD)/%.checked: $(SLICE_BUILD)/%.spef flow/slice/eco_check.tcl flow/common/eco_check.tcl
	env CHECK_DB=$(abspath $(SLICE_BUILD)/$*.odb) CHECK_SPEF=$(abspath $<) CHECK_CHANGED=$(abspath $(SLICE_BUILD)/$*.changed) \
	  $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/$*_check.log flow/slice/eco_check.tcl
	touch $@

# ----------------------------------------------------------------------------
# Fill, final database and GDS
# ----------------------------------------------------------------------------

final-slice: $(SLICE_BUILD)/final.gds

$(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.v $(SLICE_BUILD)/final.spef &: $(SLICE_BUILD)/5_eco.odb $(SLICE_BUILD)/5_eco.checked flow/slice/finish.tcl
	$(SLICE_TIME) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/6_finish.log flow/slice/finish.tcl

SLICE_KIT_LEF      := $(FLOW_HOME)/platforms/asap7/lef
SLICE_PICTURE_LEFS := $(SLICE_KIT_LEF)/asap7_tech_1x_201209.lef \
                      $(SLICE_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                      $(SLICE_KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                      $(SLICE_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                      $(SLICE_KIT_LEF)/fakeram7_256x32.lef \
                      $(SLICE_KIT_LEF)/fakeregfile_64x64.lef

picture-slice: $(SLICE_BUILD)/final.png

$(SLICE_BUILD)/final.png: $(SLICE_BUILD)/final.odb
	klayout -zz -r scripts/layout_picture.py -rd design=$(SLICE_BUILD)/final.def \
	  -rd lefs="$(SLICE_PICTURE_LEFS)" -rd png=$@

# ----------------------------------------------------------------------------
# Views of the routed slice for the top
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own, since with several corners
# loaded the fast view takes the slow corner's clock-to-output delays. The
# session writes the corner's min view too. Its stem is the shorter match
# for a name ending in _min.lib, so make takes the corner from it and not
# from the max view's pattern.
SLICE_CORNERS := SS TT FF

views-slice: $(SLICE_VIEW_DIR)/tmu_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEW_DIR)/tmu_slice_$(corner).lib $(SLICE_VIEW_DIR)/tmu_slice_$(corner)_min.lib)

$(SLICE_VIEW_DIR)/tmu_slice.lef: $(SLICE_BUILD)/final.odb flow/slice/abstract.tcl
	mkdir -p $(SLICE_VIEW_DIR)
	env SLICE_VIEW_DIR=$(abspath $(SLICE_VIEW_DIR)) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/7_abstract.log flow/slice/abstract.tcl

$(SLICE_VIEW_DIR)/tmu_slice_%.lib $(SLICE_VIEW_DIR)/tmu_slice_%_min.lib: $(SLICE_BUILD)/final.odb flow/slice/timing_model.tcl flow/common/min_view.tcl constraints/tmu_slice.func.sdc
	mkdir -p $(SLICE_VIEW_DIR)
	env SLICE_CORNER=$* SLICE_VIEW_DIR=$(abspath $(SLICE_VIEW_DIR)) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/7_timing_model_$*.log flow/slice/timing_model.tcl

# Views of the routed slice before its ECO, which the top is placed, clocked
# and routed with while the slice's ECO runs; the top's ECO and finish read
# the final views. The ECO moved the slice's clock arrivals by a few ps (run
# slice_route_4 against slice_route_3), where a tree-stage view is tens of ps
# off the routed slice's latency.
SLICE_ROUTED_VIEW_DIR := $(SLICE_BUILD)/views_routed

.PHONY: views-slice-routed

views-slice-routed: $(SLICE_ROUTED_VIEW_DIR)/tmu_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_ROUTED_VIEW_DIR)/tmu_slice_$(corner).lib $(SLICE_ROUTED_VIEW_DIR)/tmu_slice_$(corner)_min.lib)

$(SLICE_ROUTED_VIEW_DIR)/tmu_slice.lef: $(SLICE_BUILD)/5_route.odb flow/slice/abstract.tcl
	mkdir -p $(SLICE_ROUTED_VIEW_DIR)
	env SLICE_VIEW_STAGE=routed SLICE_VIEW_DIR=$(abspath $(SLICE_ROUTED_VIEW_DIR)) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/5_abstract_routed.log flow/slice/abstract.tcl

$(SLICE_ROUTED_VIEW_DIR)/tmu_slice_%.lib $(SLICE_ROUTED_VIEW_DIR)/tmu_slice_%_min.lib: $(SLICE_BUILD)/5_route.odb flow/slice/timing_model.tcl flow/common/min_view.tcl constraints/tmu_slice.func.sdc
	mkdir -p $(SLICE_ROUTED_VIEW_DIR)
	env SLICE_VIEW_STAGE=routed SLICE_CORNER=$* SLICE_VIEW_DIR=$(abspath $(SLICE_ROUTED_VIEW_DIR)) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/5_timing_model_routed_$*.log flow/slice/timing_model.tcl

# Estimated views of the placed slice, which the check run places the top with
# so that it does not wait for the slice's routing.
SLICE_PLACED_VIEW_DIR := $(SLICE_BUILD)/views_placed

.PHONY: views-slice-placed

views-slice-placed: $(SLICE_PLACED_VIEW_DIR)/tmu_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_PLACED_VIEW_DIR)/tmu_slice_$(corner).lib $(SLICE_PLACED_VIEW_DIR)/tmu_slice_$(corner)_min.lib)

$(SLICE_PLACED_VIEW_DIR)/tmu_slice.lef: $(SLICE_BUILD)/3_2_detail_place.odb flow/slice/abstract.tcl
	mkdir -p $(SLICE_PLACED_VIEW_DIR)
	env SLICE_VIEW_STAGE=placed SLICE_VIEW_DIR=$(abspath $(SLICE_PLACED_VIEW_DIR)) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/4_abstract_placed.log flow/slice/abstract.tcl

$(SLICE_PLACED_VIEW_DIR)/tmu_slice_%.lib $(SLICE_PLACED_VIEW_DIR)/tmu_slice_%_min.lib: $(SLICE_BUILD)/3_2_detail_place.odb flow/slice/timing_model.tcl flow/common/min_view.tcl constraints/tmu_slice.func.sdc
	mkdir -p $(SLICE_PLACED_VIEW_DIR)
	env SLICE_VIEW_STAGE=placed SLICE_CORNER=$* SLICE_VIEW_DIR=$(abspath $(SLICE_PLACED_VIEW_DIR)) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/4_timing_model_placed_$*.log flow/slice/timing_model.tcl

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

check-slice: $(SLICE_BUILD)/3_2_detail_place.odb
	env SLICE_CHECK_DB=$(abspath $(SLICE_BUILD)/3_2_detail_place.odb) \
	  SLICE_CONFIG_FILE=$(abspath $(SLICE_CONFIG)) \
	  openroad -no_init -no_splash -exit -threads $(SLICE_THREADS) scripts/check_slice_floorplan.tcl
	bash scripts/spare_table.sh slice $(SLICE_BUILD)/3_2_detail_place.odb $(SLICE_BUILD)/reports/spares_placed.rst
	env SLVT_CHECK_DB=$(abspath $(SLICE_BUILD)/3_2_detail_place.odb) SLVT_CHECK_LABEL=slice \
	  openroad -no_init -no_splash -exit scripts/check_slvt.tcl
