# ============================================================================
# sensor_check.tcl
# Thermal sensor port timing, keep-out and rail
# ============================================================================

set root [file normalize [file dirname [info script]]/..]
set part $::env(SENSOR_PART)

set failed 0
proc judge {passed} {
  if {$passed} { return pass }
  set ::failed 1
  return FAIL
}

proc require_files {label files} {
  foreach file $files {
    if {![file readable $file]} {
      puts "SENSOR $label: missing $file"
      puts "SENSOR $label: FAIL"
      exit 1
    }
  }
}

if {$part eq "timing"} {

  # --------------------------------------------------------------------------
  # Timing: views, netlist and parasitics of sign-off's run
  # --------------------------------------------------------------------------

  set corner  $::env(SENSOR_CORNER)
  set signoff $::env(SENSOR_SIGNOFF)
  set label   "timing $corner"

  set netlist    $signoff/layout/final.v
  set spef       $signoff/parasitics/$corner.spef
  set sdc        $signoff/timing/func/$corner/effective.sdc
  set slice_lib  $signoff/../../tmu_slice/views/tmu_slice_$corner.lib
  set sensor_lib $root/views/thermal_sensor_[string tolower $corner].lib
  require_files $label [list $netlist $spef $sdc $slice_lib $sensor_lib]

  source $root/flow/common/kit.tcl
  foreach file [kit_liberty_files $corner] {
    read_liberty $file
  }
  read_liberty $slice_lib
  read_liberty $sensor_lib
  read_verilog $netlist
  link_design ketou_tmu
  read_spef $spef

  # Sign-off writes its effective SDC in ns and fF, while the kit's Liberty
  # sets ps, so the units are switched for the read alone.
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $sdc
  set_cmd_units -time ps -capacitance fF -resistance kohm

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^ (\S+)$} $line -> pin]} { dict set unannotated $pin 1 }
  }

  # --------------------------------------------------------------------------
  # Timing: worst slack per pin group
  # --------------------------------------------------------------------------

  set groups {
    CODE       -through {u_sensor/CODE[*]}   10
    CODE_VALID -through {u_sensor/CODE_VALID} 1
    TRIM       -to      {u_sensor/TRIM[*]}    8
  }

  set path_drivers {}
  foreach {group option pattern expected} $groups {
    set pins [get_pins $pattern]
    if {[llength $pins] != $expected} {
      puts "SENSOR $corner $group: [llength $pins] pins, expected $expected: [judge 0]"
      continue
    }
    # A path end lives only until the next search, so its figures are
    # copied out at once.
    foreach {check delay} {setup max hold min} {
      set worst ""
      set unconstrained {}
      foreach pin $pins {
        set ends [find_timing_paths $option $pin -path_delay $delay]
        if {![llength $ends]} {
          lappend unconstrained [get_full_name $pin]
          continue
        }
        foreach end $ends {
          if {![$end is_check] || [get_name [$end target_clk]] ne "clk"} {
            puts "SENSOR $corner $group $check: [get_full_name $pin] ends at [get_full_name [$end pin]], not a clk check: [judge 0]"
            continue
          }
          foreach path_pin [[$end path] pins] {
            if {[$path_pin is_driver]} { dict set path_drivers [get_full_name $path_pin] 1 }
          }
          set slack [expr {[$end slack] * 1e12}]
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set start [[$end path] start_path]
            set worst [list $slack [get_full_name [$start pin]] [get_full_name [$end pin]] [expr {[$start arrival] * 1e12}]]
          }
        }
      }
      if {[llength $unconstrained]} {
        puts "SENSOR $corner $group $check: no constrained path at [llength $unconstrained] of $expected pins ([join [lrange $unconstrained 0 2] {, }]): [judge 0]"
      }
      if {$worst eq ""} continue

      lassign $worst slack from to launch
      set where "$from to $to"
      if {$group ne "TRIM"} {
        set clock_arrival [sta::get_property [get_pins u_sensor/CLK] arrival_${delay}_rise]
        append where [format ", launched %.1f ps after CLK" [expr {$launch - $clock_arrival}]]
      }
      puts [format "SENSOR %s %-10s %-5s slack %7.1f ps, limit 0: %s (%s)" \
        $corner $group $check $slack [judge [expr {$slack >= 0}]] $where]
    }
  }

  # --------------------------------------------------------------------------
  # Timing: ALARM to its synchronizer
  # --------------------------------------------------------------------------

  # The pin has no arc in the sensor's view, so only the SDC's max delay
  # from it starts the path. Its hold is false.
  set ends [find_timing_paths -from [get_pins u_sensor/ALARM] -path_delay max -group_path_count 10 -endpoint_path_count 1]
  set bounded [lmap end $ends { if {[$end is_path_delay]} { set end } else continue }]
  set targets [lsort -unique [lmap end $ends { get_full_name [$end pin] }]]
  if {[llength $targets] != 1 || [llength $bounded] != [llength $ends]} {
    puts "SENSOR $corner ALARM      max   ends at [llength $targets] pins, [llength $bounded] of [llength $ends] paths under a max delay, expected one pin: [judge 0]"
  } else {
    set end [lindex $bounded 0]
    foreach other $bounded { if {[$other slack] < [$end slack]} { set end $other } }
    set slack [expr {[$end slack] * 1e12}]
    set to [get_full_name [$end pin]]
    foreach path_pin [[$end path] pins] {
      if {[$path_pin is_driver]} { dict set path_drivers [get_full_name $path_pin] 1 }
    }
    set synchronized [string match {u_sensor_interface.u_alarm_sync.stage1*} $to]
    puts [format "SENSOR %s %-10s %-5s slack %7.1f ps, limit 0: %s (u_sensor/ALARM to %s under its max delay)" \
      $corner ALARM max $slack [judge [expr {$slack >= 0 && $synchronized}]] $to]
    report_checks -from [get_pins u_sensor/ALARM] -path_delay max -format full -fields {cap slew}
  }

  # Every net on the reported paths must carry sign-off's parasitics.
  set missing [lmap pin [dict keys $path_drivers] { if {[dict exists $unannotated $pin]} { set pin } else continue }]
  puts [format "SENSOR %s parasitics: %d of %d drivers on these paths unannotated, limit 0: %s%s" \
    $corner [llength $missing] [dict size $path_drivers] [judge [expr {[dict size $path_drivers] > 0 && ![llength $missing]}]] \
    [expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : ""}]]

} elseif {$part eq "layout"} {

  # --------------------------------------------------------------------------
  # Keep-out: sensor and halo
  # --------------------------------------------------------------------------

  set label layout
  set odb $::env(SENSOR_ODB)
  require_files $label [list $odb]
  read_db $odb

  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  proc um {value} { return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]] }

  set sensor [$block findInst u_sensor]
  if {$sensor eq "NULL" || [[$sensor getMaster] getName] ne "thermal_sensor"} {
    puts "SENSOR $label: no thermal_sensor instance u_sensor in $odb"
    puts "SENSOR $label: FAIL"
    exit 1
  }

  set halo 4.0
  set sensor_box [$sensor getBBox]
  set halo_dbu [expr {round($halo * $dbu)}]
  set keep_x1  [expr {[$sensor_box xMin] - $halo_dbu}]
  set keep_y1  [expr {[$sensor_box yMin] - $halo_dbu}]
  set keep_x2  [expr {[$sensor_box xMax] + $halo_dbu}]
  set keep_y2  [expr {[$sensor_box yMax] + $halo_dbu}]
  puts "SENSOR keep-out box [um $keep_x1] [um $keep_y1] [um $keep_x2] [um $keep_y2] um\
(u_sensor [um [$sensor_box xMin]] [um [$sensor_box yMin]] [um [$sensor_box xMax]] [um [$sensor_box yMax]] um, halo $halo um)"

  # A shape that only abuts the keep-out's edge is outside it.
  proc in_keep_out {x1 y1 x2 y2} {
    expr {$x2 > $::keep_x1 && $x1 < $::keep_x2 && $y2 > $::keep_y1 && $y1 < $::keep_y2}
  }

  # --------------------------------------------------------------------------
  # Keep-out: cells
  # --------------------------------------------------------------------------

  set cells {}
  foreach inst [$block getInsts] {
    if {$inst eq $sensor} continue
    set box [$inst getBBox]
    if {[in_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend cells "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  puts [format "SENSOR keep-out cells %d, limit 0: %s%s" [llength $cells] [judge [expr {![llength $cells]}]] \
    [expr {[llength $cells] ? " ([join [lrange $cells 0 4] {, }])" : ""}]]

  # --------------------------------------------------------------------------
  # Keep-out: wires and vias on M1 to M5
  # --------------------------------------------------------------------------

  set low_layers {}
  foreach name {M1 M2 M3 M4 M5} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      puts "SENSOR $label: no layer $name in the technology"
      puts "SENSOR $label: FAIL"
      exit 1
    }
    dict set low_layers $layer 1
  }

  # A routed wire's shape names its block via with getVia, a special wire's
  # box with getBlockVia.
  proc via_of {shape} {
    set via [$shape getTechVia]
    if {$via ne "NULL"} { return $via }
    if {[string match *dbShape $shape]} { return [$shape getVia] }
    return [$shape getBlockVia]
  }

  proc on_low_layer {shape} {
    if {[$shape isVia]} {
      set via [via_of $shape]
      return [expr {[dict exists $::low_layers [$via getBottomLayer]] || [dict exists $::low_layers [$via getTopLayer]]}]
    }
    return [dict exists $::low_layers [$shape getTechLayer]]
  }

  set wire_counts {signal 0 supply 0}
  set wire_nets {}
  proc count_shape {net shape} {
    if {![on_low_layer $shape]} return
    if {![in_keep_out [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} return
    set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    dict incr ::wire_counts $kind
    dict set ::wire_nets [$net getName] 1
  }

  # dbWirePathItr fills the shape object that it is given, so one object
  # serves every shape of every net.
  set path_iterator [odb::new_dbWirePathItr]
  set wire_path     [odb::new_dbWirePath]
  set path_shape    [odb::new_dbWirePathShape]
  set sense_net     [$block findNet VDD_SENSE]
  foreach net [$block getNets] {
    if {$net eq $sense_net} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] { count_shape $net $box }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $wire_path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        count_shape $net [$path_shape cget -shape]
      }
    }
  }
  set shapes [expr {[dict get $wire_counts signal] + [dict get $wire_counts supply]}]
  puts [format "SENSOR keep-out M1-M5 shapes %d (signal %d, core supply %d), limit 0: %s%s" \
    $shapes [dict get $wire_counts signal] [dict get $wire_counts supply] [judge [expr {$shapes == 0}]] \
    [expr {$shapes ? " (nets [join [lrange [dict keys $wire_nets] 0 4] {, }])" : ""}]]

  # --------------------------------------------------------------------------
  # VDD_SENSE: connections
  # --------------------------------------------------------------------------

  if {$sense_net eq "NULL"} {
    puts "SENSOR VDD_SENSE: no such net in $odb: [judge 0]"
  } else {
    set pins [lsort [lmap iterm [$sense_net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    set ports [lsort [lmap bterm [$sense_net getBTerms] { $bterm getName }]]
    set alone [expr {$pins eq {u_sensor/VDD_SENSE} && $ports eq {VDD_SENSE} && [$sense_net getSigType] eq "POWER"}]
    puts [format "SENSOR VDD_SENSE joins %s and port %s (%s), expected u_sensor/VDD_SENSE and port VDD_SENSE alone: %s" \
      [expr {[llength $pins] ? [join $pins {, }] : "no pin"}] [expr {[llength $ports] ? [join $ports {, }] : "none"}] \
      [$sense_net getSigType] [judge $alone]]

    # ------------------------------------------------------------------------
    # VDD_SENSE: contact with other nets' metal
    # ------------------------------------------------------------------------

    # Metal rectangles only: a via of another net that lands on the rail has
    # its own metal there, so cut layers add nothing. Instance pins are taken
    # as the box of the whole pin.
    proc metal_boxes {shape} {
      if {![$shape isVia]} {
        return [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      set via [via_of $shape]
      set via_box [$via getBBox]
      set x [expr {[$shape xMin] - [$via_box xMin]}]
      set y [expr {[$shape yMin] - [$via_box yMin]}]
      set boxes {}
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] ne "ROUTING"} continue
        lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      return $boxes
    }

    proc pin_boxes {iterm} {
      set box [$iterm getBBox]
      set layers {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] { dict set layers [$geometry getTechLayer] 1 }
      }
      return [lmap layer [dict keys $layers] { list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    }

    set rail {}
    foreach swire [$sense_net getSWires] {
      foreach box [$swire getWires] { lappend rail {*}[metal_boxes $box] }
    }
    foreach bterm [$sense_net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend rail {*}[metal_boxes $box] }
      }
    }
    foreach iterm [$sense_net getITerms] { lappend rail {*}[pin_boxes $iterm] }
    if {![llength $rail]} {
      puts "SENSOR VDD_SENSE: no shape or pin in $odb: [judge 0]"
      set rail [list [list NULL 0 0 0 0]]
    }

    set window_x1 [tcl::mathfunc::min {*}[lmap box $rail { lindex $box 1 }]]
    set window_y1 [tcl::mathfunc::min {*}[lmap box $rail { lindex $box 2 }]]
    set window_x2 [tcl::mathfunc::max {*}[lmap box $rail { lindex $box 3 }]]
    set window_y2 [tcl::mathfunc::max {*}[lmap box $rail { lindex $box 4 }]]

    # Abutting rectangles on one layer are joined, so contact includes edges.
    proc touches_rail {net box} {
      lassign $box layer x1 y1 x2 y2
      if {$x2 < $::window_x1 || $x1 > $::window_x2 || $y2 < $::window_y1 || $y1 > $::window_y2} return
      foreach rail_box $::rail {
        lassign $rail_box rail_layer rx1 ry1 rx2 ry2
        if {$layer eq $rail_layer && $x2 >= $rx1 && $x1 <= $rx2 && $y2 >= $ry1 && $y1 <= $ry2} {
          dict set ::contacts [$net getName] 1
          incr ::contact_count
        }
      }
    }

    set contacts {}
    set contact_count 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $window_x1 || [$box xMin] > $window_x2 || [$box yMax] < $window_y1 || [$box yMin] > $window_y2} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq $sense_net} continue
        foreach metal [pin_boxes $iterm] { touches_rail $net $metal }
      }
    }
    foreach net [$block getNets] {
      if {$net eq $sense_net} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          foreach metal [metal_boxes $box] { touches_rail $net $metal }
        }
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $wire_path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          foreach metal [metal_boxes [$path_shape cget -shape]] { touches_rail $net $metal }
        }
      }
    }
    puts [format "SENSOR VDD_SENSE metal touching other nets %d (of %d rail rectangles), limit 0: %s%s" \
      $contact_count [llength $rail] [judge [expr {$contact_count == 0}]] \
      [expr {$contact_count ? " (nets [join [lrange [dict keys $contacts] 0 4] {, }])" : ""}]]
  }

} else {
  puts "SENSOR: SENSOR_PART is $part, not timing or layout"
  exit 1
}

if {$failed} {
  puts "SENSOR $label: FAIL"
  exit 1
}
puts "SENSOR $label: pass"
