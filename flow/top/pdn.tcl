# ============================================================================
# pdn.tcl
# Top power grid, M1 to M9, and the sensor rail
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage $build_dir/scan.odb

set block [ord::get_db_block]

set sensor ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "thermal_sensor"} { set sensor $inst }
}
if {$sensor eq ""} { error "no thermal_sensor instance" }

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SENSE -inst_pattern [$sensor getName] -pin_pattern {^VDD_SENSE$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SENSE

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The spine repeats the slice's rails and straps. M7, M8 and M9 cover the
# whole die, and the slices' M6 pins join them through the M7 straps.
# Stacked vias from M6 straight to M9 left spine straps without a via, and
# pdngen then stopped in channel repair (PDN-0179), so M7 carries sparse
# straps at 10% of its tracks. M8 and M9 carry straps of 1.8 um, under the
# deck's 2 um limit, at a pitch of 6 um, because the straps of 1.6 um at
# 10.8 and 12.5 um dropped VSS by 7.8% on the top of run top_route_2.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 4.0   -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.800 -spacing 1.200 -pitch 6.0  -offset 2.0   -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.800 -spacing 1.200 -pitch 6.0  -offset 2.0   -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Closer cuts break the V6 spacing rule and the GDS wire check above M7.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Each slice draws about 53 mW through its M6 pins. With the core's M7
# straps alone over the slices (each net every 10.8 um), the top's IR drop
# of run top_route_6 was worst at the slices' supply nodes: VDD 1.80% and
# VSS 2.20% against the top's 1.5%, while the top's own cells dropped at
# most 1.10% and 1.20%. Current from a slice pin ran up to 4.6 um along the
# 0.288 um M6 pin before it met an M7 strap of its net (sign-off's
# ir/VSS.current.csv).
# The top routes no signal over a slice (its pins face the spine, and M7 is
# its only layer there), so each slice gets its own grid with twelve M7
# straps in every 10.8 um, 0.9 um apart: the core's two straps stay where
# they are, so that they run on into the spine on the same net, and ten
# more alternate between the nets around them. Along each M6 pin, the M7
# straps of its net stand at most 2.7 um apart.
set m7_pitch  10.8
set m7_step   0.9
set m7_nets   {VDD VSS VDD VSS VDD VSS VSS VDD VSS VDD VSS VDD}
set core_m7_x [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron]) + 4.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tmu_slice"} continue
  set grid  slice_[$inst getName]
  set inst_x [expr {[[$inst getBBox] xMin] / double([$block getDbUnitsPerMicron])}]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [$inst getName] -halo {0 0 0 0}
  # A macro grid's offset counts from the instance's edge; each strap is
  # placed at the core pattern's position plus its step.
  foreach net $m7_nets index [lsearch -all $m7_nets *] {
    set offset [expr {fmod($core_m7_x + $index * $m7_step - $inst_x + 100 * $m7_pitch, $m7_pitch)}]
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -pitch $m7_pitch -offset $offset -nets $net
  }
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.114
}

# ----------------------------------------------------------------------------
# Header SRAMs
# ----------------------------------------------------------------------------

# The SRAM rails run on M4 across the macro. As in the slice, M5 straps at
# 1.08 um over each macro meet every rail and the spine's M6 straps, since
# the core's 5.4 um pitch left the slice's macros on a few cuts each (run
# slice_route_1).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300 -nets {VDD VSS}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ----------------------------------------------------------------------------
# Sensor
# ----------------------------------------------------------------------------

# VDD_SENSE has its own straps over the sensor, fed from its own bump. The
# core's M7 to M9 straps stop at the sensor's halo, so the sensor rail meets
# no core strap. The sensor's VSS pin takes the spine's M6 VSS straps that
# pass under it.
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells [[$sensor getMaster] getName] \
  -grid_over_boundary -halo {4.0 4.0 4.0 4.0}
add_pdn_stripe -grid sensor -layer M8 -width 1.600 -pitch 8.0 -offset 2.0 -nets VDD_SENSE
add_pdn_stripe -grid sensor -layer M9 -width 1.600 -pitch 8.0 -offset 2.0 -nets VDD_SENSE
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The channel between the slice columns has no rows. M5 and M6 are blocked
# there while the grid is built, because strap pieces in it would reach no
# via and stop pdngen's channel repair.
set west_edge  0
set east_edge  [$block getDieArea]
set east_edge  [$east_edge xMax]
set spine_low  [[$block getCoreArea] yMax]
set spine_high [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tmu_slice"} continue
  set box [$inst getBBox]
  if {[$box xMin] < $east_edge / 2} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {min($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {max($spine_high, [$box yMin])}]
  }
}
set core [$block getCoreArea]
set channel_blocks {}
foreach layer {M5 M6} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend channel_blocks [odb::dbObstruction_create $block $tech_layer $west_edge [$core yMin] $east_edge $spine_low]
  lappend channel_blocks [odb::dbObstruction_create $block $tech_layer $west_edge $spine_high $east_edge [$core yMax]]
}

# The slices' signal pins stand on M5 along the edge that faces the spine.
# The core's M6 strap nearest the north slices fell 0.15 um from that edge,
# past the last row, with the M5 straps ending on it in vias; the detailed
# router of run top_route_5 then held 71 to 99 spacing violations at those
# pins from its fourth iteration to its 25th (64 of the 90 after its fifth
# iteration were M5 wires against a VDD strap end at y = 136.737). The
# core's M5 and M6 straps keep 1 um from each slice's pin edge, as the south
# side already did by 1.18 um; no row stands in that strip.
set pin_clearance [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] < $spine_low + $pin_clearance && [$box yMax] > $spine_low) ||
      ([$box yMin] < $spine_high && [$box yMax] > $spine_high - $pin_clearance)} {
    error "pdn: row [$row getName] stands within 1 um of a slice's pin edge"
  }
}
foreach layer {M5 M6} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend channel_blocks [odb::dbObstruction_create $block $tech_layer [$core xMin] $spine_low [$core xMax] [expr {$spine_low + $pin_clearance}]]
  lappend channel_blocks [odb::dbObstruction_create $block $tech_layer [$core xMin] [expr {$spine_high - $pin_clearance}] [$core xMax] $spine_high]
}

# M7 is blocked over the sensor and its halo, except over the sensor's own
# supply pins, so that the core's M7 straps stop at the halo while the
# sensor grid still drops its vias onto the pins.
set halo_dbu   [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
set sensor_box [$sensor getBBox]
set keep_x1    [expr {[$sensor_box xMin] - $halo_dbu}]
set keep_y1    [expr {[$sensor_box yMin] - $halo_dbu}]
set keep_x2    [expr {[$sensor_box xMax] + $halo_dbu}]
set keep_y2    [expr {[$sensor_box yMax] + $halo_dbu}]
set m7         [[ord::get_db_tech] findLayer M7]
if {[$sensor getOrient] ne "R0"} { error "the sensor must stand in R0" }
lassign [$sensor getOrigin] origin_x origin_y
set pin_spans {}
foreach mterm [[$sensor getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne $m7} continue
      lappend pin_spans [list [expr {$origin_x + [$geometry xMin]}] [expr {$origin_x + [$geometry xMax]}]]
    }
  }
}
set x $keep_x1
foreach span [lsort -integer -index 0 $pin_spans] {
  lassign $span pin_x1 pin_x2
  lappend channel_blocks [odb::dbObstruction_create $block $m7 $x $keep_y1 $pin_x1 $keep_y2]
  set x $pin_x2
}
lappend channel_blocks [odb::dbObstruction_create $block $m7 $x $keep_y1 $keep_x2 $keep_y2]

pdngen

foreach obstruction $channel_blocks {
  odb::dbObstruction_destroy $obstruction
}

# ----------------------------------------------------------------------------
# Supply ports and bumps
# ----------------------------------------------------------------------------

# VDD_SENSE gets its port on its own M9 strap over the sensor.
set sense_net [$block findNet VDD_SENSE]
set sense_straps {}
foreach swire [$sense_net getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} { lappend sense_straps $sbox }
  }
}
if {![llength $sense_straps]} { error "VDD_SENSE has no M9 strap" }
set sense_strap [lindex $sense_straps 0]
set sense_term  [odb::dbBTerm_create $sense_net VDD_SENSE]
$sense_term setIoType INOUT
$sense_term setSigType POWER
set sense_pin [odb::dbBPin_create $sense_term]
odb::dbBox_create $sense_pin [$sense_strap getTechLayer] \
  [$sense_strap xMin] [$sense_strap yMin] [$sense_strap xMax] [$sense_strap yMax]
$sense_pin setPlacementStatus FIRM

# Bumps stand on a 40 um grid for each rail, VSS offset from VDD by half a
# pitch in both directions, and none within 15 um of the VDD_SENSE bump. A
# bump joins every M9 strap of its net under its 16 um pad, so each one is
# written as points on those straps, 4 um apart along them, where metal of
# the net lies under the point. sign-off's power sources are these points.
set dbu      [$block getDbUnitsPerMicron]
set sense_x  [expr {([$sense_strap xMin] + [$sense_strap xMax]) / 2.0 / $dbu}]
set sense_y  [expr {([$sense_strap yMin] + [$sense_strap yMax]) / 2.0 / $dbu}]
set m9_boxes {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      dict lappend m9_boxes $net_name [list [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox yMin] / double($dbu)}] \
                                            [expr {[$sbox xMax] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]]
    }
  }
}

proc on_metal {boxes x y} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 + 0.8 && $x <= $x2 - 0.8 && $y >= $y1 + 0.8 && $y <= $y2 - 0.8} { return 1 }
  }
  return 0
}

set die        [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set bump_pitch 40.0
set pad_half   8.0
set bump_file  [open $build_dir/bumps.txt w]
puts $bump_file [format "%-10s %10s %10s %10s %10s" net bump_x bump_y point_x point_y]
puts $bump_file [format "%-10s %10.3f %10.3f %10.3f %10.3f" VDD_SENSE $sense_x $sense_y $sense_x $sense_y]
foreach {net_name x_start y_start} {VSS 18.0 12.0 VDD 38.0 32.0} {
  set centres [lsort -real -unique [lmap box [dict get $m9_boxes $net_name] {
    expr {round(([lindex $box 0] + [lindex $box 2]) * 500.0) / 1000.0}
  }]]
  for {set x $x_start} {$x < $die_width - $pad_half} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y_start} {$y < $die_height - $pad_half} {set y [expr {$y + $bump_pitch}]} {
      if {hypot($x - $sense_x, $y - $sense_y) < 15} continue
      set points 0
      foreach centre $centres {
        if {abs($centre - $x) > $pad_half} continue
        foreach step {-6 -2 2 6} {
          set point_y [expr {$y + $step}]
          if {![on_metal [dict get $m9_boxes $net_name] $centre $point_y]} continue
          puts $bump_file [format "%-10s %10.3f %10.3f %10.3f %10.3f" $net_name $x $y $centre $point_y]
          incr points
        }
      }
      if {!$points} { error "the $net_name bump at $x $y has no M9 strap of its net under its pad" }
    }
  }
}
close $bump_file
puts [exec cat $build_dir/bumps.txt]

write_db $build_dir/pdn.odb
