# ============================================================================
# scan.tcl
# Swap slice flip-flops for scan flip-flops
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl

read_db $::env(SLICE_BUILD)/2_1_floorplan.odb
set block [ord::get_db_block]

scan_swap $block scan_en
report_cell_summary "scan swap"

write_db $::env(SLICE_BUILD)/2_2_scan.odb
