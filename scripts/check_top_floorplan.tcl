# ============================================================================
# check_top_floorplan.tcl
# Holds the placed top to its floorplan rules
# ============================================================================

set project_root [file normalize [file dirname [info script]]/..]
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database $::env(TOP_BUILD)/placed.odb
}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}
proc pass {message} { puts "pass: $message" }

if {[catch {read_db $database} message]} {
  puts "FAIL: cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]] }

set slices {}
set srams  {}
set sensor ""
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    tmu_slice       { dict set slices [$inst getName] $inst }
    fakeram7_256x32 { lappend srams $inst }
    thermal_sensor  { set sensor $inst }
  }
}

# ----------------------------------------------------------------------------
# Slices and channel
# ----------------------------------------------------------------------------

set expected {u_slice0 R0 u_slice1 R0 u_slice2 MX u_slice3 MX}
dict for {name orient} $expected {
  if {![dict exists $slices $name]} { fail "$name is missing"; continue }
  set actual [[dict get $slices $name] getOrient]
  if {$actual ne $orient} { fail "$name is in $actual, not $orient" } else { pass "$name in $orient" }
}

if {[dict size $slices] == 4} {
  foreach {upper lower} {u_slice0 u_slice2 u_slice1 u_slice3} {
    set top    [[dict get $slices $upper] getBBox]
    set bottom [[dict get $slices $lower] getBBox]
    if {[$top xMin] != [$bottom xMin] || [$top yMin] <= [$bottom yMax]} {
      fail "$lower does not stand under $upper"
    } else {
      pass "$lower under $upper, spine [um [$bottom yMax]] to [um [$top yMin]] um"
    }
  }
  set spine_low  [[[dict get $slices u_slice2] getBBox] yMax]
  set spine_high [[[dict get $slices u_slice0] getBBox] yMin]
  set channel [expr {[[[dict get $slices u_slice1] getBBox] xMin] - [[[dict get $slices u_slice0] getBBox] xMax]}]
  if {$channel <= 0 || $channel > 10 * $dbu} {
    fail "channel between the slice columns is [um $channel] um, limit 10 um"
  } else {
    pass "channel [um $channel] um"
  }
  set channel_x1 [[[dict get $slices u_slice0] getBBox] xMax]
  set channel_x2 [[[dict get $slices u_slice1] getBBox] xMin]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $channel_x1 && [$box xMin] < $channel_x2 &&
        ([$box yMin] < $spine_low || [$box yMax] > $spine_high)} {
      lappend intruders [$inst getName]
    }
  }
  if {[llength $intruders]} {
    fail "[llength $intruders] cells stand in the channel between the slice columns, such as [lrange $intruders 0 2]"
  } else {
    pass "channel between the slice columns is plain"
  }
} else {
  set spine_low  0
  set spine_high 0
}

# ----------------------------------------------------------------------------
# Sensor keep-out
# ----------------------------------------------------------------------------

if {$sensor eq ""} {
  fail "no thermal_sensor instance"
} else {
  set halo [expr {4 * $dbu}]
  set box  [$sensor getBBox]
  set keep [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lassign $keep keep_x1 keep_y1 keep_x2 keep_y2
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($center_y - ($spine_low + $spine_high) / 2) > 2 * $dbu ||
      abs($center_x - [[$block getDieArea] xMax] / 2) > 2 * $dbu} {
    fail "sensor is not centered in the spine"
  } else {
    pass "sensor centered at [um $center_x] [um $center_y] um"
  }

  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst eq $sensor} continue
    set other [$inst getBBox]
    if {[$other xMax] > $keep_x1 && [$other xMin] < $keep_x2 && [$other yMax] > $keep_y1 && [$other yMin] < $keep_y2} {
      lappend intruders [$inst getName]
    }
  }
  if {[llength $intruders]} {
    fail "[llength $intruders] cells stand in the sensor's 4 um halo, such as [lrange $intruders 0 2]"
  } else {
    pass "no cell in the sensor's halo"
  }

  foreach layer {M1 M2 M3 M4 M5} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[[$shape getTechLayer] getName] ne $layer} continue
      if {[$shape xMin] <= $keep_x1 && [$shape yMin] <= $keep_y1 && [$shape xMax] >= $keep_x2 && [$shape yMax] >= $keep_y2} {
        set covered 1
      }
    }
    if {$covered} { pass "$layer blocked over the sensor and its halo" } else { fail "no $layer routing blockage over the sensor and its halo" }
  }

  # VDD_SENSE connects to the sensor alone, and no core strap enters the
  # halo on M7 to M9.
  set sense [$block findNet VDD_SENSE]
  if {$sense eq "NULL"} {
    fail "no VDD_SENSE net"
  } else {
    set pins [lmap iterm [$sense getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    if {$pins ne [list "[$sensor getName]/VDD_SENSE"]} {
      fail "VDD_SENSE joins $pins"
    } else {
      pass "VDD_SENSE joins [$sensor getName]/VDD_SENSE alone"
    }
    foreach swire [$sense getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape xMin] < $keep_x1 || [$shape yMin] < $keep_y1 || [$shape xMax] > $keep_x2 || [$shape yMax] > $keep_y2} {
          fail "a VDD_SENSE shape leaves the sensor's halo at [um [$shape xMin]] [um [$shape yMin]] um"
        }
      }
    }
    if {![llength [$sense getBTerms]]} { fail "VDD_SENSE has no port for its bump" }
  }
  foreach net {VDD VSS} {
    set entering 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] ni {M7 M8 M9}} continue
        if {[$shape xMax] > $keep_x1 && [$shape xMin] < $keep_x2 && [$shape yMax] > $keep_y1 && [$shape yMin] < $keep_y2} {
          incr entering
        }
      }
    }
    if {$entering} { fail "$entering $net strap shapes on M7 to M9 enter the sensor's halo" } else { pass "$net straps on M7 to M9 leave a gap at the sensor" }
  }
  foreach iterm [$sensor getITerms] {
    if {[[$iterm getMTerm] getName] eq "VDD_SENSE" && [$iterm getNet] ne $sense} {
      fail "sensor VDD_SENSE pin is on [[$iterm getNet] getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Header SRAMs
# ----------------------------------------------------------------------------

set die_width [[$block getDieArea] xMax]
if {[llength $srams] != 2} { fail "[llength $srams] header SRAMs, expected 2" }
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMax] > $die_width / 4 || [$box yMin] < $spine_low || [$box yMax] > $spine_high} {
    fail "header SRAM [$inst getName] is not at the spine's west end"
  } else {
    pass "header SRAM [$inst getName] at x [um [$box xMin]] um"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set west_count 0
set east_count 0
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [expr {[string match l2_* $name] ? "west" : "east"}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer in {M8 M9 Pad}} { fail "$name has a pin on $layer" }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set on_side [expr {$side eq "west" ? [$shape xMin] == 0 : [$shape xMax] == $die_width}]
      if {!$on_side || $y < $spine_low || $y > $spine_high} {
        lappend misplaced "$name ([um $x] [um $y] um)"
      } elseif {$side eq "west"} {
        incr west_count
      } else {
        incr east_count
      }
    }
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins are off their side of the spine, such as [join [lrange $misplaced 0 2] {, }]"
} else {
  pass "$west_count pins at the west end, $east_count at the east end"
}

# ----------------------------------------------------------------------------
# Routing layers in the flow settings
# ----------------------------------------------------------------------------

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set settings 0
foreach script [glob $project_root/flow/top/*.tcl] {
  set handle [open $script]
  foreach line [split [read $handle] \n] {
    if {[regexp {set_routing_layers.*-signal\s+(\S+)-(\S+)} $line -> low high]} {
      incr settings
      if {[lsearch $layer_order $high] > [lsearch $layer_order M7]} {
        fail "[file tail $script] routes signals up to $high"
      }
    }
  }
  close $handle
}
set handle [open $project_root/flow/top/config.mk]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> high] &&
      [lsearch $layer_order $high] > [lsearch $layer_order M7]} {
    fail "config.mk sets MAX_ROUTING_LAYER to $high"
  }
}
close $handle
if {!$settings} { fail "no set_routing_layers in flow/top" } else { pass "signal routing layers end at M7 or below" }

# ----------------------------------------------------------------------------
# Die area
# ----------------------------------------------------------------------------

# The die is held to the plan's, about 243 by 228 um.
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
if {$die_area > 243.0 * 228.0} {
  fail [format "die area %.0f um2 is over the plan's %.0f um2" $die_area [expr {243.0 * 228.0}]]
} else {
  pass [format "die area %.0f um2 within the plan's %.0f um2" $die_area [expr {243.0 * 228.0}]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "check_top_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_top_floorplan: all checks pass"
exit 0
