# ============================================================================
# abstract.tcl
# Raw abstract and terminal table of the routed top
# ============================================================================

set top  $::env(HANDOFF_TOP_BUILD)
set work $::env(HANDOFF_WORK)

read_db $top/final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Pins come from the writer. Supply pins and obstructions are written again
# by flow/handoff/abstract.py.
write_abstract_lef $work/ketou_tmu.raw.lef

# ----------------------------------------------------------------------------
# Terminal table
# ----------------------------------------------------------------------------

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

set die [$block getDieArea]
set table [open $work/ketou_tmu.terminals.txt w]
puts $table "# Written by flow/handoff/abstract.tcl from $top/final.odb."
puts $table [format "%-8s %10s %10s %10s %10s" die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
puts $table [format "%-24s %-6s %-7s %-6s %-6s %10s %10s %10s %10s" terminal dir use layer edge x1 y1 x2 y2]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edges {}
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {![llength $edges]} { set edges inside }
      puts $table [format "%-24s %-6s %-7s %-6s %-6s %10s %10s %10s %10s" [$bterm getName] \
        [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]] [[$box getTechLayer] getName] \
        [join $edges ,] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}
close $table
puts "abstract: $work/ketou_tmu.raw.lef and ketou_tmu.terminals.txt written"
