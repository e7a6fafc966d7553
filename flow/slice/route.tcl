# ============================================================================
# route.tcl
# Slice global and detailed routing, repair, antennas
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/gate.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

source $kit_dir/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach file [kit_liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}

read_db $::env(SLICE_BUILD)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/tmu_slice.func.sdc
set_propagated_clock [all_clocks]
kit_set_rc
kit_set_dont_use

set reports $::env(SLICE_BUILD)/reports
file mkdir $reports

proc report_corners {label} {
  puts "============================================================"
  puts "Timing: $label"
  puts "============================================================"
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "%-4s setup wns %8.1f  tns %10.1f   hold wns %8.1f  tns %10.1f   arrival %6.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}] \
      [mean_clock_arrival clk $corner]]
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

pin_access
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $reports/5_1_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_corners "global route"

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 72
repair_timing -hold -hold_margin 6 -max_buffer_percent 30 -max_utilization 72
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

estimate_parasitics -global_routing
report_cell_summary "global route"
report_corners "global route repaired"
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_global_route_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/5_1_global_route_hold.rpt

global_connect
write_db $::env(SLICE_BUILD)/5_1_global_route.odb

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit has no diode cell, so repair can only hop layers.
if {[check_antennas -report_file $reports/5_1_antennas.rpt]} {
  repair_antennas -jumper_only -iterations 5
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -output_maze $::env(SLICE_BUILD)/logs/5_2_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

set antenna_rounds 0
while {[check_antennas -report_file $reports/5_2_antennas.rpt] && $antenna_rounds < 3} {
  repair_antennas -jumper_only
  detailed_route \
    -output_drc $reports/5_2_route_drc.rpt \
    -verbose 1
  incr antenna_rounds
}

# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------

set violations [detailed_route_num_drvs]
puts "route: $violations routing violations, $antenna_rounds antenna rounds"
if {$violations > 0} {
  gate_fail "detailed route: $violations routing violations"
}
if {![design_is_routed]} {
  gate_fail "detailed route: unrouted nets remain"
}
global_connect
gate_supplies {VDD VSS} 1

# A failed route is kept for inspection under a name that no target reads.
if {[llength $gate_failures]} {
  write_db $::env(SLICE_BUILD)/5_route_failed.odb
}
flow_gate_finish "detailed route"

write_db $::env(SLICE_BUILD)/5_route.odb
