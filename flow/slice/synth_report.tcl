# ============================================================================
# synth_report.tcl
# Cell count and area of the synthesized slice
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl

read_db $::env(SLICE_BUILD)/1_synth.odb

set summary [report_cell_summary "synthesis"]
set scan_area [scan_swap_area [ord::get_db_block]]
puts [format "%-28s %12.1f" "scan swap adds (um2)" $scan_area]
puts [format "%-28s %12.1f" "scan-ready cell area (um2)" [expr {[dict get $summary cell_area] + $scan_area}]]
