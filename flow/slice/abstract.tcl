# ============================================================================
# abstract.tcl
# Abstract LEF and pin table of the routed slice
# ============================================================================

# The final slice gives the hand-off views, the routed one before its ECO the
# views that the top is placed, clocked and routed with while the slice's ECO
# runs, and the placed one the estimated views of the check run.
set stage [expr {[info exists ::env(SLICE_VIEW_STAGE)] ? $::env(SLICE_VIEW_STAGE) : "final"}]
set database [dict get {final final.odb routed 5_route.odb placed 3_2_detail_place.odb} $stage]
read_db $::env(SLICE_BUILD)/$database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views $::env(SLICE_VIEW_DIR)

write_abstract_lef -bloat_occupied_layers $views/tmu_slice.lef

# The bloated obstructions end where the slice's shapes end, 1.08 um inside
# its west edge on a placed slice, and that strip left the top's grid a
# channel on M6 that it could not repair (PDN-0179). The top may use none of
# the slice's layers, so every obstruction covers the whole outline.
set die [$block getDieArea]
set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set channel [open $views/tmu_slice.lef]
set text [read $channel]
close $channel
set obs_start [string first "\n  OBS\n" $text]
if {$obs_start < 0} { error "abstract: no OBS section in $views/tmu_slice.lef" }
set obs_end [string first "\n  END\n" $text $obs_start]
set obs [string range $text $obs_start $obs_end]
regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $obs $outline obs
set text "[string range $text 0 [expr {$obs_start - 1}]]$obs[string range $text [expr {$obs_end + 1}] end]"
set channel [open $views/tmu_slice.lef w]
puts -nonewline $channel $text
close $channel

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
