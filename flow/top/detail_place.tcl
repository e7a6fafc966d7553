# ============================================================================
# detail_place.tcl
# Detailed placement and placed timing at SS
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage $build_dir/global_place.odb
kit_set_dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $build_dir/placed_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
puts [exec head -3 $report]

report_cell_summary "detailed placement"

# Every row lies in the spine, so the spine's utilization is the standard
# cells' area, taps included, over the rows' area.
set dbu       [$block getDbUnitsPerMicron]
set row_area  0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spine rows %.1f um2, standard cells %.1f um2, utilization %.1f%%" \
  $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]

global_connect

source $project_root/flow/common/gate.tcl
gate_macros
gate_supplies {VDD VSS VDD_SENSE} 1
flow_gate_finish "detailed placement"

write_db $build_dir/placed.odb
