# ============================================================================
# config.mk
# ORFS settings for ketou_tmu through synthesis
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = ketou_tmu
export DESIGN_NICKNAME = ketou_tmu
export WORK_HOME      ?= $(PROJECT_ROOT)/build/ketou_tmu/orfs

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The slice and the sensor are read from their Liberty as black boxes, so
# their RTL in rtl/ is parsed but never elaborated here.
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/tmu_pkg.sv \
                        $(filter-out %/tmu_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/ketou_tmu.func.sdc

export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

SLICE_VIEWS  ?= $(PROJECT_ROOT)/build/tmu_slice/views
SENSOR_VIEWS ?= $(PROJECT_ROOT)/views
KIT          := $(FLOW_HOME)/platforms/asap7

# The slice's RTL is parsed with the rest of rtl/, so its register file needs
# a view here too, although no copy of it stands at the top.
export ADDITIONAL_LEFS = $(KIT)/lef/fakeram7_256x32.lef \
                         $(KIT)/lef/fakeregfile_64x64.lef \
                         $(SLICE_VIEWS)/tmu_slice.lef \
                         $(SENSOR_VIEWS)/thermal_sensor.lef

export ADDITIONAL_LIBS = $(KIT)/lib/NLDM/fakeram7_256x32.lib \
                         $(KIT)/lib/NLDM/fakeregfile_64x64.lib \
                         $(SLICE_VIEWS)/tmu_slice_SS.lib \
                         $(SENSOR_VIEWS)/thermal_sensor_ss.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The slow corner sets the mapping. The platform's default is the fast one.
export CORNER = WC

# LVT comes first because it gives the flip-flops, the clock buffers and the
# ICGx2_ASAP7_75t_L that the clock-gate wrapper names.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map and the ABC pass inside synth left the filter's
# multipliers far short of 943 ps at SS.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export SYNTH_HIERARCHICAL = 0
