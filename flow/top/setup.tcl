# ============================================================================
# setup.tcl
# Timing views and parasitics for the top-level stages
# ============================================================================

set project_root [file normalize [file dirname [info script]]/../..]
set build_dir    $::env(TOP_BUILD)
set slice_views  $::env(SLICE_VIEWS)
set sensor_views $::env(SENSOR_VIEWS)

source $project_root/flow/common/kit.tcl
source $project_root/flow/common/report.tcl

kit_read_liberty SS
read_liberty $slice_views/tmu_slice_SS.lib
read_liberty $sensor_views/thermal_sensor_ss.lib

proc load_stage {odb} {
  global project_root
  read_db $odb
  read_sdc $project_root/constraints/ketou_tmu.func.sdc
  kit_set_rc
}
