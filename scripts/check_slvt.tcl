# ============================================================================
# check_slvt.tcl
# SLVT share of a level's cells
# ============================================================================

# Usage: openroad -exit scripts/check_slvt.tcl, with SLVT_CHECK_DB naming a
# database and SLVT_CHECK_LABEL the line's label. The limit is the
# specification's: SLVT at most 32% of the cells, which count neither
# macros nor physical-only cells (taps, fill, decap).
set slvt_limit_pct 32.0

foreach name {SLVT_CHECK_DB SLVT_CHECK_LABEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(SLVT_CHECK_DB)]} {
  puts "FAIL $::env(SLVT_CHECK_DB) does not exist"
  exit 1
}

read_db $::env(SLVT_CHECK_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Count by threshold voltage
# ----------------------------------------------------------------------------

# A master that is neither a macro, a physical-only cell nor a cell of one
# of the three kit libraries stops the check, so that nothing is left out
# of the count unseen.
set counts [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { continue }
  if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown $name
  }
}

set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "%-10s %-44s %8s %8s %8s %8s %8s" level database cells LVT RVT SLVT "SLVT %"]
if {$cells == 0} {
  puts "FAIL $::env(SLVT_CHECK_LABEL): no cells counted in $::env(SLVT_CHECK_DB)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "%-10s %-44s %8d %8d %8d %8d %8.1f" $::env(SLVT_CHECK_LABEL) [file tail $::env(SLVT_CHECK_DB)] \
  $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed 0
if {[llength $unknown]} {
  set masters [lsort -unique $unknown]
  puts "FAIL [llength $unknown] instances of masters that the count does not know: [lrange $masters 0 9]"
  set failed 1
}
if {$share > $slvt_limit_pct} {
  puts [format "FAIL %s: SLVT share %.1f%% is over the limit of %.0f%%" $::env(SLVT_CHECK_LABEL) $share $slvt_limit_pct]
  set failed 1
}
if {$failed} { exit 1 }
puts [format "PASS %s: SLVT share %.1f%% is within %.0f%%" $::env(SLVT_CHECK_LABEL) $share $slvt_limit_pct]
