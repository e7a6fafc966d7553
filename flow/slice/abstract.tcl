# ============================================================================
# abstract.tcl
# Abstract LEF and pin table of the routed slice
# ============================================================================

# The routed slice gives the hand-off views, and the placed one the estimated
# views that the check run places the top with.
set stage [expr {[info exists ::env(SLICE_VIEW_STAGE)] ? $::env(SLICE_VIEW_STAGE) : "final"}]
set database [dict get {final final.odb placed 3_2_detail_place.odb} $stage]
read_db $::env(SLICE_BUILD)/$database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views $::env(SLICE_VIEW_DIR)

write_abstract_lef -bloat_occupied_layers $views/tmu_slice.lef

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------

set table [open $views/tmu_slice.pins.txt w]
puts $table [format "%-24s %-6s %-6s %10s %10s" pin dir layer x_um y_um]
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $table [format "%-24s %-6s %-6s %10.3f %10.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}
close $table
