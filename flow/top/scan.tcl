# ============================================================================
# scan.tcl
# Swap the top's flip-flops for scan flip-flops
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $project_root/flow/common/scan_swap.tcl
load_stage $build_dir/floorplan.odb

# The reset synchronizer stages have an asynchronous reset and no scan twin,
# so the swap keeps them as they are.
scan_swap [ord::get_db_block] scan_en
report_cell_summary "scan swap"

write_db $build_dir/scan.odb
