# ============================================================================
# handoff_sdc.mk
# Stand-alone hand-off SDC and its check
# ============================================================================

# Included at the end of flow/handoff.mk, whose variables it uses.

HANDOFF_SDC_FILES := $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DEST)/ketou_tmu_$(model).sdc)

.PHONY: handoff-sdc

# ----------------------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------------------

# One openroad session a mode and corner. The SDC is read as sign-off reads
# it, and the reference registers that at_mean_arrival picks are written in
# as pins and compared with sign-off's effective SDC.
HANDOFF_SDC_INPUTS := $(HANDOFF_DIR)/constraints/ketou_tmu.func.sdc $(HANDOFF_DIR)/constraints/ketou_tmu.shift.sdc \
                      $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/views/tmu_slice_$(corner).lib) \
                      $(wildcard $(HANDOFF_DIR)/views/thermal_sensor_*.lib) \
                      $(wildcard $(HANDOFF_SIGNOFF_DIR)/ketou_tmu/timing/*/*/effective.sdc) \
                      /opt/signoff/sdc.tcl $(HANDOFF_SCRIPTS)/handoff_sdc.tcl $(HANDOFF_DIR)/flow/common/kit.tcl

HANDOFF_SDC = env PROJECT_ROOT=$(HANDOFF_DIR) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
              HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_TOP_BUILD=$(HANDOFF_TOP) \
              HANDOFF_SLICE_BUILD=$(HANDOFF_SLICE) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF_DIR) HANDOFF_OUT=$@ \
              $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl

$(HANDOFF_SDC_FILES): $(HANDOFF_DEST)/ketou_tmu_%.sdc: $(HANDOFF_SDC_INPUTS)
	$(handoff_start)
	$(call handoff_logged,$(HANDOFF_SDC),$(HANDOFF_WORK)/ketou_tmu_$*.sdc.log)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Port slacks of the routed top with sign-off's effective SDC and with the
# hand-off SDC, at SS and FF in both modes.
HANDOFF_SDC_CHECK = /usr/bin/time -f "check_handoff_sdc %e s" -a -o $(HANDOFF_WORK)/times.txt \
                    bash $(HANDOFF_DIR)/scripts/check_handoff_sdc.sh $(HANDOFF_DEST) $(HANDOFF_SIGNOFF_DIR)

handoff-sdc: $(HANDOFF_SDC_FILES)
	$(HANDOFF_SDC_CHECK)
