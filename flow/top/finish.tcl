# ============================================================================
# finish.tcl
# Fill, final database, views and merged GDS
# ============================================================================

source [file dirname [info script]]/corners.tcl

read_db $build_dir/eco.odb
kit_set_rc
set ::clock_tree_built 1
read_sdc $project_root/constraints/ketou_tmu.func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, since decaps placed after routing can break spacing to
# the wires beside them. The placer matches each gap's implant, so every
# threshold flavour is offered.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

source $project_root/flow/common/gate.tcl
gate_macros
gate_supplies {VDD VSS VDD_SENSE} 1
flow_gate_finish "final"

# ----------------------------------------------------------------------------
# Final database and views
# ----------------------------------------------------------------------------

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# The platform gives M8 and M9 no resistance. The extraction rules' values
# are set so the supply straps read like the rest of the stack.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

kit_extract $build_dir/final.spef
foreach corner $top_corners {
  read_spef -corner $corner $build_dir/final.spef
}
# The SDC counts port budgets from the registers' mean clock arrival as it
# stands when the SDC is read. Read again once the parasitics are in, it
# takes the reference register that sign-off takes: on the slice of run
# slice_route_3, the first reading put rst_n 7.7 ps ahead of sign-off's. The
# SPEF is read once more, since the SDC's set_load follows it.
read_sdc $project_root/constraints/ketou_tmu.func.sdc
set_propagated_clock [all_clocks]
foreach corner $top_corners {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage "final" $build_dir/final_timing.rpt
report_cell_summary "final"

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The cells and the slices come from their own GDS. The SRAMs, at the top
# and inside the slices, and the sensor have none and stay empty cells named
# by their LEF.
set slice_gds [file normalize $project_root/build/tmu_slice/final.gds]
if {![file exists $slice_gds]} { error "the slice GDS $slice_gds does not exist" }

set lef_files [list $kit_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $kit_dir/lef/fakeram7_256x32.lef $slice_views/tmu_slice.lef $sensor_views/thermal_sensor.lef

set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend gds_files $slice_gds

# The technology file finds its LEFs relative to the DEF's folder.
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $kit_dir/KLayout/asap7.lyt \
  --output $build_dir/klayout.lyt \
  --lef-files {*}$lef_files \
  --reference-dir $build_dir >@ stdout 2>@ stderr

set ::env(GDS_ALLOW_EMPTY) {fakeram7_256x32|fakeregfile_64x64|thermal_sensor}
exec klayout -zz \
  -rd design_name=ketou_tmu \
  -rd in_def=$build_dir/final.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$build_dir/final.gds \
  -rd tech_file=$build_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "GDS written to $build_dir/final.gds"
