# ============================================================================
# corners.tcl
# SS and FF views and reports for late stages
# ============================================================================

set project_root [file normalize [file dirname [info script]]/../..]
set build_dir    $::env(TOP_BUILD)
set slice_views  $::env(SLICE_VIEWS)
set sensor_views $::env(SENSOR_VIEWS)

source $project_root/flow/common/kit.tcl
source $project_root/flow/common/report.tcl
source $kit_dir/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Setup and hold are repaired with both corners loaded. The SRAMs' single
# typical view serves both. The slice's min view carries its earliest
# clock-to-output delays, which its max view leaves out, and it must be read
# after any plain read of the slice, which would replace it.
set top_corners {SS FF}
define_corners {*}$top_corners
foreach corner $top_corners {
  foreach file [kit_liberty_files $corner] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner -max $slice_views/tmu_slice_$corner.lib
  read_liberty -corner $corner -min $slice_views/tmu_slice_${corner}_min.lib
  read_liberty -corner $corner $sensor_views/thermal_sensor_[string tolower $corner].lib
}

proc load_stage {odb} {
  global project_root
  read_db $odb
  read_sdc $project_root/constraints/ketou_tmu.func.sdc
  kit_set_rc
}

# ----------------------------------------------------------------------------
# Clock arrival at a pin
# ----------------------------------------------------------------------------

# Mean of the early and late arrival of the rising clk edge at the pin (an
# object or a name), in ps, for one corner. Only propagated clock paths count.
proc clock_arrival_ps {pin corner} {
  sta::worst_slack_cmd max
  if {[string match _*_p_Pin $pin]} { set object $pin } else { set object [get_pins $pin] }
  set vertex [lindex [$object vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop} [$path tag] -> scene]} continue
      if {$scene eq $corner} { lappend times [$path arrival] }
    }
    $paths finish
  }
  if {![llength $times]} { error "no propagated clk arrival at $pin in $corner" }
  set mean [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  return [expr {$mean * 1e12}]
}

# Earliest and latest clk arrival at the top's own registers, in ps.
proc register_spread_ps {corner} {
  set times {}
  foreach pin [all_registers -clock_pins -clock clk] {
    if {[[[$pin instance] cell] name] in {tmu_slice fakeram7_256x32 thermal_sensor}} continue
    if {[catch {clock_arrival_ps $pin $corner} time]} continue
    lappend times $time
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Slice boundary paths are one wire and a cell or two long, and they need
# 25 ps of hold slack where the rest of the top needs a few. repair_timing
# takes one margin for all paths, so the boundary endpoints that stay under
# boundary_hold_margin_ps get a delay cell in front of them, one a round, at
# both corners. Flat timing reads boundary hold below what the top reads
# with the slice's views: into u_slice2 at 22.0 ps where the views read over
# 25 ps (run top_route_2), and out of u_slice0 at 21.4 ps at FF where the
# views read 30.0 ps (run top_route_6), 8.6 ps less. The top keeps 15 ps over
# the 25 ps that flat timing must see.
set ::boundary_hold_margin_ps 40
# Path ends are freed by the next search, so each search is read at once.
proc boundary_endpoints {margin_ps} {
  set inputs  [get_pins -of_objects [get_cells u_slice*] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells u_slice*] -filter "direction == output"]
  set found {}
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    foreach {option pins} [list -to $inputs -through $outputs] {
      set ends [find_timing_paths -path_delay min $option $pins -scenes $scene \
        -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin_ps]
      foreach path_end $ends {
        set pin [$path_end pin]
        dict set found [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $found]
}

# Input ports have a hold bound of 0 ps against the mean register, and the
# derates on the two clock paths take about 40 ps of that. The HB delay
# cells, which the platform bars with its *xp* rule, are freed for hold
# repair alone to fix those paths with one cell instead of four buffers.
# An endpoint that is a top port (a scan output after slice 3) gets its
# delay cell in front of the port's output buffer.
proc hold_load_pin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} { return $iterm }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
  if {$bterm eq "NULL"} { return "" }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] findITerm A] }
  }
  return ""
}

# A setup margin (ps) keeps hold repair from taking a path's setup slack
# below it; without one, repair_timing lets it go down to zero.
proc repair_hold {margin_ps parasitics {setup_margin_ps 0}} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin_ps -setup_margin $setup_margin_ps -max_buffer_percent 20
  set_dont_use $delay_cells
  for {set round 1} {$round <= 4} {incr round} {
    set pins [boundary_endpoints $::boundary_hold_margin_ps]
    puts "boundary hold round $round: [llength $pins] endpoints under $::boundary_hold_margin_ps ps"
    if {![llength $pins]} break
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set index 0
    foreach pin $pins {
      set iterm [hold_load_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} { error "no load pin for hold repair at [get_full_name $pin]" }
      lassign [$iterm getAvgXY] found x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set load $pin
      if {[sta::sta_to_db_pin $pin] eq "NULL"} {
        set load [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $load -location $location \
        -buffer_name boundary_hold_${round}_$index -net_name boundary_hold_net_${round}_$index
      incr index
    }
    estimate_parasitics $parasitics
  }
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

proc slice_boundary_hold_ps {corner direction} {
  set scene [sta::find_scene $corner]
  if {$direction eq "in"} {
    set pins [get_pins -of_objects [get_cells u_slice*] -filter "direction == input"]
    set ends [find_timing_paths -path_delay min -to $pins -scenes $scene -group_path_count 1]
  } else {
    set pins [get_pins -of_objects [get_cells u_slice*] -filter "direction == output"]
    set ends [find_timing_paths -path_delay min -through $pins -scenes $scene -group_path_count 1]
  }
  set worst ""
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc report_stage {label report} {
  global top_corners
  set out [open $report w]
  puts $out "Stage: $label"
  puts $out ""
  puts $out [format "%-6s %10s %10s %10s %10s %12s %12s %10s" \
    corner wns_ps tns_ps hold_ps top_ps slice_in_ps slice_out_ps skew_ps]
  foreach corner $top_corners {
    set scene [sta::find_scene $corner]
    set wns  [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set tns  [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set top  [mean_clock_arrival clk $corner]
    lassign [register_spread_ps $corner] earliest latest
    set skew [expr {$latest - $earliest}]
    puts $out [format "%-6s %10.1f %10.1f %10.1f %10.1f %12.1f %12.1f %10.1f" $corner $wns $tns $hold $top \
      [slice_boundary_hold_ps $corner in] [slice_boundary_hold_ps $corner out] $skew]
  }
  puts $out ""
  puts $out [format "%-48s %10s %10s" pin SS_ps FF_ps]
  set pins [get_pins u_slice*/clk]
  foreach cell [get_cells -filter "ref_name == fakeram7_256x32"] {
    lappend pins [get_pins -of_objects $cell -filter "name == clk"]
  }
  lappend pins [get_pins u_sensor/CLK]
  foreach pin $pins {
    set name [get_full_name $pin]
    puts $out [format "%-48s %10.1f %10.1f" $name [clock_arrival_ps $name SS] [clock_arrival_ps $name FF]]
  }
  close $out

  set out [open $report a]
  foreach corner $top_corners {
    sta::redirect_string_begin
    report_clock_latency -clocks clk -scenes [sta::find_scene $corner]
    report_checks -path_delay max -scenes [sta::find_scene $corner] -group_path_count 5 -format end
    report_checks -path_delay min -scenes [sta::find_scene $corner] -group_path_count 5 -format end
    puts $out "\n==== $corner\n[sta::redirect_string_end]"
  }
  close $out
  puts [exec head -12 $report]
}
