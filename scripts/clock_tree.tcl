# ============================================================================
# clock_tree.tcl
# Clock tree figures of one routed level at one corner
# ============================================================================
# Environment: CT_LEVEL (tmu_slice or ketou_tmu), CT_CORNER (SS, TT or FF).
# Reads build/LEVEL/final.odb and its extraction build/LEVEL/final.spef,
# written by the level's finish stage, and the level's functional SDC.
# Prints one line that starts with CLOCK, or one that starts with CLOCK FAIL.

set root   [file normalize [file dirname [info script]]/..]
set level  $::env(CT_LEVEL)
set corner $::env(CT_CORNER)
set build  $root/build/$level

foreach file [list $build/final.odb $build/final.spef] {
  if {![file exists $file]} {
    puts "CLOCK FAIL $level $corner: missing $file"
    exit 1
  }
}

source $root/flow/common/kit.tcl
kit_read_liberty $corner
if {$level eq "ketou_tmu"} {
  read_liberty $build/../tmu_slice/views/tmu_slice_$corner.lib
  read_liberty $root/views/thermal_sensor_[string tolower $corner].lib
}
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $root/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# Early and late arrival of the rising clk edge at a clock pin, in ps.
proc arrival_range {pin} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {clk \^ \(clock prop} [$path tag]]} { lappend times [$path arrival] }
    }
    $paths finish
  }
  if {![llength $times]} { return {} }
  return [list [expr {1e12 * [tcl::mathfunc::min {*}$times]}] [expr {1e12 * [tcl::mathfunc::max {*}$times]}]]
}

sta::worst_slack_cmd max
set count 0
set sum 0.0
set early ""
set late ""
set slew_worst 0.0
set slew_pin ""
foreach pin [all_registers -clock_pins -clock clk] {
  set slew [expr {1e12 * [[lindex [$pin vertices] 0] slew rise max]}]
  if {$slew > $slew_worst} {
    set slew_worst $slew
    set slew_pin [get_full_name $pin]
  }
  # Skew and insertion count the level's own registers. SRAMs and the
  # hardened slices have clock pins of their own and are left out here.
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set range [arrival_range $pin]
  if {![llength $range]} {
    puts "CLOCK FAIL $level $corner: no propagated clk arrival at [get_full_name $pin]"
    exit 1
  }
  lassign $range low high
  set sum [expr {$sum + ($low + $high) / 2.0}]
  incr count
  if {$early eq "" || $low < $early} { set early $low }
  if {$late eq "" || $high > $late} { set late $high }
}
if {$count == 0} {
  puts "CLOCK FAIL $level $corner: no register on clk"
  exit 1
}

puts [format "CLOCK %s %s registers %d insertion mean %.1f ps, earliest %.1f ps, latest %.1f ps, skew %.1f ps, clock-pin slew %.1f ps at %s" \
  $level $corner $count [expr {$sum / $count}] $early $late [expr {$late - $early}] $slew_worst $slew_pin]
