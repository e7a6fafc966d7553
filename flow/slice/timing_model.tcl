# ============================================================================
# timing_model.tcl
# Liberty view of the routed slice, one corner
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/kit.tcl

set corner $::env(SLICE_CORNER)
set stage [expr {[info exists ::env(SLICE_VIEW_STAGE)] ? $::env(SLICE_VIEW_STAGE) : "final"}]
kit_read_liberty $corner

# The view is written without the ports' driving cell. The routed slice's view
# has the built tree, so every arc carries the slice's own insertion delay. The
# placed slice's estimated view has an ideal clock and placement parasitics.
set ::slice_views 1
# The routed slice before its ECO has its tree built too; its views let the
# top reach its routing while the slice's ECO runs.
if {$stage in {final routed}} {
  read_db $::env(SLICE_BUILD)/[dict get {final final.odb routed 5_route.odb} $stage]
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/tmu_slice.func.sdc
  set_propagated_clock [all_clocks]
  kit_set_rc
  set spef $::env(SLICE_BUILD)/timing_model_[expr {$stage eq "final" ? "" : "${stage}_"}]$corner.spef
  kit_extract $spef
  read_spef $spef
} elseif {$stage eq "placed"} {
  read_db $::env(SLICE_BUILD)/3_2_detail_place.odb
  read_sdc $::env(PROJECT_ROOT)/constraints/tmu_slice.func.sdc
  kit_set_rc
  estimate_parasitics -placement
} else {
  error "timing_model: unknown stage $stage"
}

puts [format "timing_model: %s mean clock arrival %.1f ps" $corner [mean_clock_arrival clk]]
set name tmu_slice_[string tolower $corner]
write_timing_model -library_name $name -cell_name tmu_slice $::env(SLICE_VIEW_DIR)/tmu_slice_$corner.lib
