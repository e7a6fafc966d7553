# ============================================================================
# finish.tcl
# Slice fill, final database and GDS stream
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/gate.tcl

source $kit_dir/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach file [kit_liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}

read_db $::env(SLICE_BUILD)/5_eco.odb
set build $::env(SLICE_BUILD)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only. Decap cells placed after routing can break spacing to
# the M1 wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

report_cell_summary "final"
gate_supplies {VDD VSS} 1
flow_gate_finish "final"

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# Parasitic extraction drops the router's patches, so every file is written
# ahead of it.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# ----------------------------------------------------------------------------
# GDS stream
# ----------------------------------------------------------------------------

# KLayout finds the LEFs relative to the DEF, so the technology file is made
# beside it. The SRAMs have no layout in the kit and stay empty cells.
set lef_dir $kit_dir/lef
set lefs [list \
  $lef_dir/asap7_tech_1x_201209.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/fakeram7_256x32.lef \
  $lef_dir/fakeregfile_64x64.lef]
set cell_gds [list \
  $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $kit_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $kit_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $kit_dir/KLayout/asap7.lyt \
  --output $build/final.lyt \
  --lef-files {*}$lefs \
  --reference-dir $build >@ stdout 2>@ stderr

set ::env(GDS_ALLOW_EMPTY) {fakeram7_256x32|fakeregfile_64x64}
exec klayout -zz \
  -rd design_name=tmu_slice \
  -rd in_def=$build/final.def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$build/final.gds \
  -rd tech_file=$build/final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/tmu_slice.func.sdc
set_propagated_clock [all_clocks]
kit_set_rc
kit_extract $build/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}
# The SDC counts port budgets from the registers' mean clock arrival as it
# stands when the SDC is read. Read again once the parasitics are in, it
# takes the reference register that sign-off takes: on the slice of run
# slice_route_3, the first reading put rst_n 7.7 ps ahead of sign-off's. The
# SPEF is read once more, since the SDC's set_load follows it.
read_sdc $::env(PROJECT_ROOT)/constraints/tmu_slice.func.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}

puts "============================================================"
puts "Timing: final, extracted"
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

set reports $build/reports
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
