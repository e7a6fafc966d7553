# ============================================================================
# detail_place.tcl
# Legalization and placed timing at SS
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl

kit_read_liberty SS
read_db $::env(SLICE_BUILD)/3_1_global_place.odb
read_sdc $::env(PROJECT_ROOT)/constraints/tmu_slice.func.sdc
kit_set_rc
kit_set_dont_use

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports $::env(SLICE_BUILD)/reports
file mkdir $reports

estimate_parasitics -placement
report_cell_summary "detailed placement"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_2_detail_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_2_detail_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_2_detail_place_electrical.rpt

global_connect

source $::env(PROJECT_ROOT)/flow/common/gate.tcl
gate_macros
gate_supplies {VDD VSS} 1
flow_gate_finish "detailed placement"

write_db $::env(SLICE_BUILD)/3_2_detail_place.odb
