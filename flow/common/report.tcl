# ============================================================================
# report.tcl
# Cell count, area and utilization summary
# ============================================================================

# Physical-only cells (taps, fill) are left out of the count, since the
# specification's cell figures count logic cells only.
proc report_cell_summary {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set flops 0
  set scan_flops 0
  set buffers 0
  set macros 0
  set taps 0
  set cell_area 0.0
  set macro_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
      incr taps
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    if {[regexp {^(DFF|SDF)} $name]} { incr flops }
    if {[string match SDF* $name]} { incr scan_flops }
    if {[regexp {^(BUF|HB)} $name]} { incr buffers }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts "============================================================"
  puts "Cell summary: $label"
  puts "============================================================"
  puts [format "%-28s %12d" "logic cells" $cells]
  puts [format "%-28s %12d" "flip-flops" $flops]
  puts [format "%-28s %12d" "scan flip-flops" $scan_flops]
  puts [format "%-28s %12d" "buffers" $buffers]
  puts [format "%-28s %12d" "SLVT cells" $slvt]
  puts [format "%-28s %12d" "macros" $macros]
  puts [format "%-28s %12d" "taps and fill" $taps]
  puts [format "%-28s %12.1f" "cell area (um2)" $cell_area]
  puts [format "%-28s %12.1f" "macro area (um2)" $macro_area]
  if {$core_area > 0} {
    puts [format "%-28s %12.1f" "core area (um2)" $core_area]
    puts [format "%-28s %12.1f" "utilization (%)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  }
  if {$cells > 0} {
    puts [format "%-28s %12.1f" "SLVT share (%)" [expr {100.0 * $slvt / $cells}]]
  }
  return [dict create cells $cells flops $flops scan_flops $scan_flops cell_area $cell_area \
    macro_area $macro_area core_area $core_area]
}
