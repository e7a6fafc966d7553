# ============================================================================
# handoff.mk
# Hand-off views of the routed top for GPU integration
# ============================================================================

HANDOFF_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The builds may be others than the project's own. Relative paths count from
# the folder that make runs in, the project's root.
HANDOFF_TOP_BUILD   ?= build/ketou_tmu
HANDOFF_SLICE_BUILD ?= build/tmu_slice
HANDOFF_SIGNOFF     ?= build/signoff
HANDOFF_OUT         ?= build/handoff

HANDOFF_TOP         := $(abspath $(HANDOFF_TOP_BUILD))
HANDOFF_SLICE       := $(abspath $(HANDOFF_SLICE_BUILD))
HANDOFF_SIGNOFF_DIR := $(abspath $(HANDOFF_SIGNOFF))
HANDOFF_DEST        := $(abspath $(HANDOFF_OUT))
HANDOFF_WORK        := $(HANDOFF_DEST)/work
HANDOFF_COMMANDS    := $(HANDOFF_WORK)/commands

HANDOFF_SCRIPTS  := $(HANDOFF_DIR)/flow/handoff
HANDOFF_PYTHON   := $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 2

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODELS  := func_SS func_TT func_FF shift_SS shift_FF

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Each command is kept beside the file it builds for the manifest, and its
# wall time goes to times.txt. A logged command prints its log's tail when
# it fails. Commands hold no comma and no single quote.
HANDOFF_TIME = /usr/bin/time -f "$(@F) %e s" -a -o $(HANDOFF_WORK)/times.txt

define handoff_start
@mkdir -p $(HANDOFF_COMMANDS)
@rm -f $(HANDOFF_COMMANDS)/$(@F).cmd
endef

define handoff_step
@echo '$(strip $(1))' >> $(HANDOFF_COMMANDS)/$(@F).cmd
$(HANDOFF_TIME) $(1)
endef

define handoff_logged
@echo '$(strip $(1)) > $(2)' >> $(HANDOFF_COMMANDS)/$(@F).cmd
@echo '$(strip $(1)) > $(2)'
@$(HANDOFF_TIME) $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

HANDOFF_FILES := $(addprefix $(HANDOFF_DEST)/, \
  ketou_tmu.gds ketou_tmu.lef \
  $(foreach model,$(HANDOFF_MODELS),ketou_tmu_$(model).lib ketou_tmu_$(model)_min.lib) \
  $(foreach corner,$(HANDOFF_CORNERS),tmu_slice_$(corner).lib tmu_slice_$(corner)_min.lib) \
  ketou_tmu.v tmu_slice.v \
  $(foreach corner,$(HANDOFF_CORNERS),ketou_tmu_$(corner).spef tmu_slice_$(corner).spef) \
  $(foreach model,$(HANDOFF_MODELS),ketou_tmu_$(model).sdc) \
  thermal_sensor.lef thermal_sensor_ss.lib thermal_sensor_tt.lib thermal_sensor_ff.lib thermal_sensor_model.sv \
  tmu_slice_budgets.txt)

.PHONY: handoff

# The views are checked in context before the manifest is written, so a
# folder with a manifest holds views that passed.
handoff: $(HANDOFF_FILES)
	rm -f $(HANDOFF_DEST)/MANIFEST.txt
	/usr/bin/time -f "check_views %e s" -a -o $(HANDOFF_WORK)/times.txt \
	  bash $(HANDOFF_DIR)/scripts/check_views.sh $(HANDOFF_DEST) $(HANDOFF_SIGNOFF_DIR)
	$(HANDOFF_SDC_CHECK)
	python3 $(HANDOFF_SCRIPTS)/manifest.py $(HANDOFF_DEST) $(HANDOFF_COMMANDS)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(HANDOFF_DEST)/ketou_tmu.gds: $(HANDOFF_TOP)/final.gds $(HANDOFF_SLICE)/final.gds $(HANDOFF_SCRIPTS)/gds.py
	$(handoff_start)
	$(call handoff_step,$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/gds.py $(HANDOFF_TOP)/final.gds $(HANDOFF_SLICE)/final.gds $@)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

HANDOFF_ABSTRACT = env HANDOFF_TOP_BUILD=$(HANDOFF_TOP) HANDOFF_WORK=$(HANDOFF_WORK) \
                   $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/abstract.tcl
HANDOFF_ABSTRACT_LEF = $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/abstract.py $(HANDOFF_WORK)/ketou_tmu.raw.lef \
                       $(HANDOFF_WORK)/ketou_tmu.terminals.txt $(HANDOFF_TOP)/bumps.txt $@
HANDOFF_ABSTRACT_CHECK = python3 $(HANDOFF_SCRIPTS)/check_abstract.py $@ $(HANDOFF_WORK)/ketou_tmu.terminals.txt \
                         $(HANDOFF_TOP)/bumps.txt $(HANDOFF_DIR)/signoff/ketou_tmu.bumps.toml

$(HANDOFF_DEST)/ketou_tmu.lef: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/bumps.txt $(HANDOFF_DIR)/signoff/ketou_tmu.bumps.toml \
                               $(HANDOFF_SCRIPTS)/abstract.tcl $(HANDOFF_SCRIPTS)/abstract.py $(HANDOFF_SCRIPTS)/check_abstract.py
	$(handoff_start)
	$(call handoff_logged,$(HANDOFF_ABSTRACT),$(HANDOFF_WORK)/abstract.log)
	$(call handoff_step,$(HANDOFF_ABSTRACT_LEF))
	$(call handoff_step,$(HANDOFF_ABSTRACT_CHECK)) || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

$(HANDOFF_DEST)/ketou_tmu_%.view.sdc: $(HANDOFF_DIR)/constraints/ketou_tmu.%.sdc $(HANDOFF_SCRIPTS)/view_sdc.py
	$(handoff_start)
	$(call handoff_step,python3 $(HANDOFF_SCRIPTS)/view_sdc.py $< $@)

# One session a mode and corner, since with several corners loaded the fast
# view takes the slow corner's delays. The session writes the max view and
# its min view together.
HANDOFF_MODEL_INPUTS := $(HANDOFF_DEST)/ketou_tmu_func.view.sdc $(HANDOFF_DEST)/ketou_tmu_shift.view.sdc \
                        $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef \
                        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/views/tmu_slice_$(corner).lib \
                                                            $(HANDOFF_SLICE)/views/tmu_slice_$(corner)_min.lib) \
                        $(wildcard $(HANDOFF_DIR)/views/thermal_sensor_*.lib) \
                        $(HANDOFF_SCRIPTS)/timing_model.tcl $(HANDOFF_DIR)/flow/common/kit.tcl \
                        $(HANDOFF_DIR)/flow/common/min_view.tcl

HANDOFF_MODEL = env PROJECT_ROOT=$(HANDOFF_DIR) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
                HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_TOP_BUILD=$(HANDOFF_TOP) \
                HANDOFF_SLICE_BUILD=$(HANDOFF_SLICE) HANDOFF_OUT=$(HANDOFF_DEST) HANDOFF_WORK=$(HANDOFF_WORK)/$* \
                $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/timing_model.tcl

# The _min pattern comes first, so that a min view's stem is the model's
# name (func_SS) and not func_SS_min. Both views share one command record.
HANDOFF_MODEL_PAIR = ketou_tmu_$*.lib ketou_tmu_$*_min.lib

$(HANDOFF_DEST)/ketou_tmu_%_min.lib $(HANDOFF_DEST)/ketou_tmu_%.lib: $(HANDOFF_MODEL_INPUTS)
	$(handoff_start)
	@mkdir -p $(HANDOFF_WORK)/$*
	$(call handoff_logged,$(HANDOFF_MODEL),$(HANDOFF_WORK)/ketou_tmu_$*.log)
	@cp $(HANDOFF_COMMANDS)/$(@F).cmd $(HANDOFF_COMMANDS)/$(filter-out $(@F),$(HANDOFF_MODEL_PAIR)).cmd

# ----------------------------------------------------------------------------
# Netlists, parasitics and constraints
# ----------------------------------------------------------------------------

$(HANDOFF_DEST)/ketou_tmu.v: $(HANDOFF_TOP)/final.v
	$(handoff_start)
	$(call handoff_step,cp $< $@)

$(HANDOFF_DEST)/tmu_slice.v: $(HANDOFF_SLICE)/final.v
	$(handoff_start)
	$(call handoff_step,cp $< $@)

# Sign-off's extraction at each of its corners. The kit has one RC set, so
# the three files are the same.
$(HANDOFF_DEST)/ketou_tmu_%.spef: $(HANDOFF_SIGNOFF_DIR)/ketou_tmu/parasitics/%.spef
	$(handoff_start)
	$(call handoff_step,cp $< $@)

$(HANDOFF_DEST)/tmu_slice_%.spef: $(HANDOFF_SIGNOFF_DIR)/tmu_slice/parasitics/%.spef
	$(handoff_start)
	$(call handoff_step,cp $< $@)

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------

# The top's netlist holds the slices as cells, so it is timed from the
# hand-off files with these views, max and min at each corner.
$(HANDOFF_DEST)/tmu_slice_%.lib: $(HANDOFF_SLICE)/views/tmu_slice_%.lib
	$(handoff_start)
	$(call handoff_step,cp $< $@)

# ----------------------------------------------------------------------------
# Sensor views and slice budgets
# ----------------------------------------------------------------------------

$(HANDOFF_DEST)/thermal_sensor%: $(HANDOFF_DIR)/views/thermal_sensor%
	$(handoff_start)
	$(call handoff_step,cp $< $@)

$(HANDOFF_DEST)/tmu_slice_budgets.txt: $(wildcard $(HANDOFF_SIGNOFF_DIR)/tmu_slice/timing/*/*/effective.sdc) $(HANDOFF_SCRIPTS)/budgets.py
	$(handoff_start)
	$(call handoff_step,python3 $(HANDOFF_SCRIPTS)/budgets.py $(HANDOFF_SIGNOFF_DIR)/tmu_slice $@)

include $(HANDOFF_DIR)/flow/handoff_sdc.mk
