# ============================================================================
# route.tcl
# Global route, repair and detailed route
# ============================================================================

source [file dirname [info script]]/corners.tcl
source $project_root/flow/top/repairs.tcl

read_db $build_dir/cts.odb
kit_set_dont_use
kit_set_rc
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $project_root/constraints/ketou_tmu.func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en and test_mode are held by case analysis in this mode, so no repair
# so far has buffered them, and scan_en alone drives 4,700 pins. Both are
# freed for one electrical repair, which the shift mode needs.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Netlist and clock fixes
# ----------------------------------------------------------------------------

# The ECO rounds of run clean_rebuild_1 mended a scan chain that ended on a
# synchronizer stage, a tie net with 18 loads at 576 ps, ten clock pins at
# 106 ps on the header SRAMs' leaf and a port register behind its own clock
# buffer, each on the routed top. They are mended here instead, on the
# placement estimate, which is refreshed after each database edit.
set ::repair_refresh {estimate_parasitics -placement}
estimate_parasitics -placement
set block [ord::get_db_block]
scan_tail_repair $block 0
repair_refresh
tie_fanout_repair $block 0 route
clock_slew_repair route 60e-12
port_register_clock_moves $block 0
set ::repair_refresh {}

set_placement_padding -global -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7 and the clock on M4 to M7. M8 and M9 carry
# power alone. The sensor's M1 to M5 keep-out is an obstruction in the
# floorplan, so the buses around it climb to M6 and M7. Those two keep more
# of their tracks, since the platform's 25% cut left M6 overflowing beside
# the sensor while M7 stood at 3% use.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

global_route -congestion_iterations 30 \
  -congestion_report_file $build_dir/congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_stage "global route, before repair" $build_dir/global_route_before.rpt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Extraction read up to 24% more slew than this estimate on the routed top of
# run clean_rebuild_1 (396 ps against the Liberty limit of 320 ps).
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Detailed routing took 21 ps of setup at SS from this estimate on the top of
# run clean_rebuild_1 (+8.1 to -12.8 ps), so setup keeps 30 ps here.
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_hold 15 -global_routing 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage "global route" $build_dir/global_route_timing.rpt
report_cell_summary "global route"

repair_antennas
check_antennas

global_connect
write_db $build_dir/global_route.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $build_dir/route_drc.rpt \
  -droute_end_iter 64 \
  -save_guide_updates \
  -verbose 1

check_antennas
write_db $build_dir/routed.odb

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the write.
kit_extract $build_dir/routed.spef
foreach corner $top_corners {
  read_spef -corner $corner $build_dir/routed.spef
}
# The SDC counts port budgets from the registers' mean clock arrival as it
# stands when the SDC is read. Read again once the parasitics are in, it
# takes the reference register that sign-off takes: on the slice of run
# slice_route_3, the first reading put rst_n 7.7 ps ahead of sign-off's. The
# SPEF is read once more, since the SDC's set_load follows it.
read_sdc $project_root/constraints/ketou_tmu.func.sdc
set_propagated_clock [all_clocks]
foreach corner $top_corners {
  read_spef -corner $corner $build_dir/routed.spef
}
report_stage "detailed route" $build_dir/route_timing.rpt
report_cell_summary "detailed route"
