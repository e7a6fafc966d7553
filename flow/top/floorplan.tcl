# ============================================================================
# floorplan.tcl
# Die, macro placement, rows, keep-outs and pins
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage $build_dir/synth.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value grid} { return [expr {round(ceil($value / $grid - 1e-6)) * $grid}] }

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

set slices  [instances_of tmu_slice]
set srams   [instances_of fakeram7_256x32]
set sensors [instances_of thermal_sensor]
if {[llength $slices] != 4 || [llength $srams] != 2 || [llength $sensors] != 1} {
  error "expected 4 slices, 2 header SRAMs and 1 sensor, found [llength $slices], [llength $srams] and [llength $sensors]"
}
set sensor [lindex $sensors 0]

set slice_master  [[lindex $slices 0] getMaster]
set sram_master   [[lindex $srams 0] getMaster]
set sensor_master [$sensor getMaster]

set slice_width   [microns [$slice_master getWidth]]
set slice_height  [microns [$slice_master getHeight]]
set sram_width    [microns [$sram_master getWidth]]
set sram_height   [microns [$sram_master getHeight]]
set sensor_width  [microns [$sensor_master getWidth]]
set sensor_height [microns [$sensor_master getHeight]]

set row_height  0.270
set site_width  0.054
# Macro x positions sit on both the site grid and the M5 track grid.
set x_grid      0.432

set edge_margin    1.0
set channel_width  5.0
# The spine takes the header SRAMs with 4 um above and below for rows,
# routing and hold buffers at their pins.
set sram_clearance 4.0
set spine_height   [snap [expr {$sram_height + 2 * $sram_clearance}] $row_height]
set sensor_halo    4.0

# Each coordinate is derived from the one before it, so every macro lands on
# the grids and the die closes around the slices.
set west_x       [snap $edge_margin $x_grid]
set east_x       [snap [expr {$west_x + $slice_width + $channel_width}] $x_grid]
set die_width    [snap [expr {$east_x + $slice_width + $edge_margin}] $x_grid]
set lower_y      [snap $edge_margin $row_height]
set spine_bottom [snap [expr {$lower_y + $slice_height}] $row_height]
set spine_top    [expr {$spine_bottom + $spine_height}]
set die_height   [snap [expr {$spine_top + $slice_height + $edge_margin}] $row_height]

puts [format "die %.3f x %.3f um, spine %.3f to %.3f um, slice %.3f x %.3f um" \
  $die_width $die_height $spine_bottom $spine_top $slice_width $slice_height]

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin $edge_margin [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]] \
  -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Slices 0 and 1 stand above the spine in R0 and slices 2 and 3 below it in
# MX, so every south pin edge faces the spine.
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> index
  set x [expr {$index % 2 ? $east_x : $west_x}]
  if {$index < 2} {
    place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Header SRAMs
# ----------------------------------------------------------------------------

# Both SRAMs stand at the west end with their pin edge facing west, towards
# the L2 interface and the fill engine. The gaps give room for the logic and
# hold buffers at their pins.
set sram_gap 12.0
set sram_y   [snap [expr {$spine_bottom + ($spine_height - $sram_height) / 2}] $row_height]
set sram_x   [snap [expr {$edge_margin + 2 * $sram_gap}] $x_grid]
foreach inst $srams {
  place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation R0
  $inst setPlacementStatus FIRM
  set sram_x [snap [expr {$sram_x + $sram_width + $sram_gap}] $x_grid]
}

# ----------------------------------------------------------------------------
# Sensor and its keep-out
# ----------------------------------------------------------------------------

set sensor_x [snap [expr {($die_width - $sensor_width) / 2}] $x_grid]
set sensor_y [snap [expr {$spine_bottom + ($spine_height - $sensor_height) / 2}] $row_height]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0
$sensor setPlacementStatus FIRM

set sensor_box [$sensor getBBox]
set halo_dbu   [expr {round($sensor_halo * $dbu)}]
set keep_x1    [expr {[$sensor_box xMin] - $halo_dbu}]
set keep_y1    [expr {[$sensor_box yMin] - $halo_dbu}]
set keep_x2    [expr {[$sensor_box xMax] + $halo_dbu}]
set keep_y2    [expr {[$sensor_box yMax] + $halo_dbu}]

odb::dbBlockage_create $block $keep_x1 $keep_y1 $keep_x2 $keep_y2

# Signal routing on M1 to M5 stays off the sensor and its halo.
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keep_x1 $keep_y1 $keep_x2 $keep_y2
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Cells stand in the spine alone, which keeps the channel between the slice
# columns plain.
set spine_y1 [expr {round($spine_bottom * $dbu)}]
set spine_y2 [expr {round($spine_top * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_y1 || [$box yMax] > $spine_y2} { odb::dbRow_destroy $row }
}

# Rows under the sensor's keep-out are split at its edges.
set site_dbu [expr {round($site_width * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y1 || [$box yMin] >= $keep_y2} continue
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set y      [$box yMin]
  set left_sites  [expr {($keep_x1 - [$box xMin]) / $site_dbu}]
  set right_x     [expr {[$box xMin] + int(ceil(double($keep_x2 - [$box xMin]) / $site_dbu)) * $site_dbu}]
  set right_sites [expr {([$box xMax] - $right_x) / $site_dbu}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orient HORIZONTAL $left_sites $site_dbu
  odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right_sites $site_dbu
}

# Row pieces left between the slice halos at the channel's mouth are too short
# for a tap or a power strap, so they are removed.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 \
  -row_min_width 6

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The L2 port is at the spine's west end. The texture pipeline, APB, clocks,
# resets and scan are at its east end.
set l2_pins       {}
set pipeline_pins {}
set apb_pins      {}
set control_pins  {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob -- $name {
    l2_*    { lappend l2_pins $name }
    req_* -
    smp_*   { lappend pipeline_pins $name }
    apb_*   { lappend apb_pins $name }
    default { lappend control_pins $name }
  }
}

proc edge_range {side low high} { return [format "%s:%.3f-%.3f" $side $low $high] }

set pin_margin 1.0
set east_split1 [expr {$spine_bottom + 0.55 * $spine_height}]
set east_split2 [expr {$spine_bottom + 0.65 * $spine_height}]

set_io_pin_constraint -pin_names $l2_pins \
  -region [edge_range left [expr {$spine_bottom + $pin_margin}] [expr {$spine_top - $pin_margin}]]
set_io_pin_constraint -pin_names $pipeline_pins \
  -region [edge_range right [expr {$spine_bottom + $pin_margin}] $east_split1]
set_io_pin_constraint -pin_names $control_pins \
  -region [edge_range right $east_split1 $east_split2]
set_io_pin_constraint -pin_names $apb_pins \
  -region [edge_range right $east_split2 [expr {$spine_top - $pin_margin}]]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------

puts [format "channel %.3f um" [expr {$east_x - $west_x - $slice_width}]]
puts [format "sensor at %.3f %.3f um, keep-out %.3f %.3f %.3f %.3f um" \
  [microns [$sensor_box xMin]] [microns [$sensor_box yMin]] \
  [microns $keep_x1] [microns $keep_y1] [microns $keep_x2] [microns $keep_y2]]
write_db $build_dir/floorplan.odb
