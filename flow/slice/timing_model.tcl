# ============================================================================
# timing_model.tcl
# Estimated Liberty view of the placed slice, one corner
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/kit.tcl

set corner $::env(SLICE_CORNER)
kit_read_liberty $corner
read_db $::env(SLICE_BUILD)/3_2_detail_place.odb

# The view is written without the ports' driving cell.
set ::slice_views 1
read_sdc $::env(PROJECT_ROOT)/constraints/tmu_slice.func.sdc
kit_set_rc
estimate_parasitics -placement

set name tmu_slice_[string tolower $corner]
write_timing_model -library_name $name -cell_name tmu_slice $::env(SLICE_BUILD)/views/tmu_slice_$corner.lib
