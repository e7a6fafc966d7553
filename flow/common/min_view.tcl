# ============================================================================
# min_view.tcl
# Earliest-arrival view beside a written timing model
# ============================================================================

# write_timing_model keeps the latest arrival alone in a clock-to-output arc,
# so hold read through it is too good. write_min_view writes a library with
# the same cell, pins and arcs whose clock-to-output tables hold the earliest
# arrival and slew, to be read with read_liberty -min beside the model.
#
# Each table is the port arrival without derates, plus the output driver's
# own table at each load of the axis less its delay at the net's real load,
# as the writer builds it. The late side is measured too and must give the
# model's tables, or nothing is written.
#
# Setup and hold arcs and the clock tree paths are copied unchanged. The
# writer takes the latest data against the earliest clock for setup and the
# earliest data against the latest clock for hold, so both are right as
# written.
#
# The proc unsets the session's derates, switches it to the lumped delay
# calculator and leaves loads on the output nets, so it must be the last
# timing step of a session.

# The writer prints 5 decimals from single-precision tables. A 5 fF load
# left on the outputs moves the late side by 0.13 ps at FF, and is caught.
set min_view_tolerance 0.01

# ----------------------------------------------------------------------------
# Model tables
# ----------------------------------------------------------------------------

# {line pin related type table index values}, one entry a values() line of a
# clock-to-output group. Other groups must be constraints or clock tree paths.
proc min_view_tables {lines library} {
  set tables {}
  set pin ""
  set type ""
  set related ""
  set table ""
  set index {}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set type ""
      continue
    }
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set type ""
      set related ""
      continue
    }
    if {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> related]} continue
    if {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
      if {$type ni {rising_edge falling_edge setup_rising setup_falling hold_rising hold_falling
                    min_clock_tree_path max_clock_tree_path}} {
        error "min_view: $library pin $pin has a $type arc, which write_min_view does not handle"
      }
      continue
    }
    set opens [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(([^)]*)\)} $line -> table template]
    if {$opens && $type eq ""} {
      error "min_view: $library pin $pin has a combinational arc, which write_min_view does not handle"
    }
    if {$type ni {rising_edge falling_edge}} continue
    if {$opens} {
      if {$template eq "scalar"} { error "min_view: $library pin $pin has a scalar $table table" }
      set index {}
      continue
    }
    if {[regexp {^\s*index_1\("([^"]+)"\);} $line -> axis]} {
      set index [lmap value [split $axis ,] { string trim $value }]
      continue
    }
    if {[regexp {^\s*values\("([^"]+)"\);} $line -> row]} {
      set values [lmap value [split $row ,] { string trim $value }]
      if {[llength $values] != [llength $index]} { error "min_view: $library pin $pin $table has no load axis of its size" }
      lappend tables [list [expr {$number - 1}] $pin $related $type $table $index $values]
    }
  }
  if {![llength $tables]} { error "min_view: no clock-to-output table in $library" }
  return $tables
}

# ----------------------------------------------------------------------------
# Timer look-ups
# ----------------------------------------------------------------------------

# Earliest or latest arrival (ps) of one edge at a port from one clock edge,
# counted from that clock edge.
proc min_view_arrival {port clock clock_edge rf side} {
  set mark [expr {$clock_edge eq "rise" ? "\\^" : "v"}]
  set source [[sta::find_clock $clock] time $clock_edge]
  set times {}
  set paths [[lindex [$port vertices] 0] path_iterator $rf $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ \\S+ \\S+ $clock $mark " [$path tag]]} { lappend times [expr {1e12 * ([$path arrival] - $source)}] }
  }
  $paths finish
  if {![llength $times]} { error "min_view: no $side $rf arrival from $clock $clock_edge at [get_full_name $port]" }
  return [tcl::mathfunc::$side {*}$times]
}

# The graph edge and arc by which the port's driver makes one output edge:
# the first arc of the driver's cell to that edge, as the writer takes it.
proc min_view_driver_arc {port rf} {
  set drivers {}
  set edges [[lindex [$port vertices] 0] in_edge_iterator]
  while {[$edges has_next]} { lappend drivers [[$edges next] from_pin] }
  $edges finish
  if {[llength $drivers] != 1} { error "min_view: [get_full_name $port] has [llength $drivers] drivers" }
  set driver [lindex $drivers 0]
  set instance [$driver instance]
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} { error "min_view: the driver of [get_full_name $port] has no Liberty view" }
  set driver_port [$driver liberty_port]

  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set to] ne $driver_port || [$arc_set from] eq "NULL"} continue
    set from_pin [sta::find_pin "[get_full_name $instance]/[[$arc_set from] name]"]
    if {$from_pin eq "NULL" || $from_pin eq ""} continue
    foreach arc [$arc_set timing_arcs] {
      if {[$arc to_edge_name] ne $rf} continue
      set graph_edges [[lindex [$driver vertices] 0] in_edge_iterator]
      set found ""
      while {[$graph_edges has_next] && $found eq ""} {
        set graph_edge [$graph_edges next]
        if {$arc in [$graph_edge timing_arcs]} { set found $graph_edge }
      }
      $graph_edges finish
      if {$found eq ""} { error "min_view: no graph edge for [get_full_name $driver] $rf" }
      return [list $found $arc $from_pin $driver]
    }
  }
  error "min_view: the driver of [get_full_name $port] has no arc to a $rf edge"
}

# Delay and output slew (ps) of one driver arc as the delay calculator has it.
proc min_view_arc {edge arc side} {
  set scene [sta::cmd_scene]
  set delay [expr {1e12 * [$edge arc_delay $arc $scene $side]}]
  set text [sta::report_delay_calc_cmd $edge $arc $scene $side 6]
  if {![regexp {\nSlew = ([-0-9.e]+)} $text -> slew]} { error "min_view: no slew in the delay calculation of [get_full_name [$edge to_pin]]" }
  return [list $delay [expr {1e12 * [sta::time_ui_sta $slew]}]]
}

# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

proc write_min_view {max_lib min_lib {tolerance ""}} {
  if {$tolerance eq ""} { set tolerance $::min_view_tolerance }
  set channel [open $max_lib]
  set text [read $channel]
  close $channel
  set lines [split $text \n]
  set tables [min_view_tables $lines $max_lib]

  # Arcs: {pin related type} -> {table -> {line index values}}
  set arcs {}
  foreach entry $tables {
    lassign $entry number pin related type table index values
    dict set arcs [list $pin $related $type] $table [list $number $index $values]
  }

  # Arrivals and driver slews, without derates
  unset_timing_derate
  sta::worst_slack_cmd max
  set measured {}
  set slews {}
  dict for {key groups} $arcs {
    lassign $key pin related type
    set port [sta::find_pin $pin]
    if {$port eq "NULL" || $port eq ""} { error "min_view: the design has no port $pin" }
    set clocks {}
    foreach clock [all_clocks] {
      if {[sta::find_pin $related] in [$clock sources]} { lappend clocks [get_name $clock] }
    }
    if {[llength $clocks] != 1} { error "min_view: $related carries [llength $clocks] clocks" }
    set clock_edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
    foreach rf {rise fall} {
      lassign [min_view_driver_arc $port $rf] edge arc from_pin driver
      dict set measured $key $rf arc [list $edge $arc]
      dict set measured $key $rf net [get_nets -of_objects [get_pins [get_full_name $driver]]]
      foreach side {min max} {
        dict set measured $key $rf $side arrival [min_view_arrival $port [lindex $clocks 0] $clock_edge $rf $side]
        foreach edge_rf {rise fall} {
          dict set slews [get_full_name $from_pin] $edge_rf $side [expr {1e12 * [[lindex [$from_pin vertices] 0] slew $edge_rf $side]}]
        }
      }
    }
  }

  # The driver alone at the axis loads. The lumped-capacitance calculator
  # takes the table at the net's total load, which is what the writer adds
  # to the arrival, and the driver's input slews are held at their values
  # under the session's own calculator.
  set_delay_calculator lumped_cap
  dict for {pin edges} $slews {
    dict for {edge_rf sides} $edges {
      dict for {side slew} $sides { set_assigned_transition -$edge_rf -$side $slew [get_pins $pin] }
    }
  }
  sta::worst_slack_cmd max
  dict for {key groups} $arcs {
    foreach rf {rise fall} {
      lassign [dict get $measured $key $rf arc] edge arc
      foreach side {min max} {
        dict set measured $key $rf $side own [lindex [min_view_arc $edge $arc $side] 0]
      }
    }
  }
  set size [llength [lindex [dict get [lindex [dict values $arcs] 0] cell_rise] 1]]
  for {set position 0} {$position < $size} {incr position} {
    dict for {key groups} $arcs {
      set index [lindex [dict get $groups cell_rise] 1]
      if {[llength $index] != $size} { error "min_view: [lindex $key 0] has a load axis of another size" }
      foreach table {cell_fall rise_transition fall_transition} {
        if {[lindex [dict get $groups $table] 1] ne $index} { error "min_view: [lindex $key 0] $table has another load axis" }
      }
      foreach rf {rise fall} {
        set_load -subtract_pin_load [lindex $index $position] [dict get $measured $key $rf net]
      }
    }
    sta::worst_slack_cmd max
    dict for {key groups} $arcs {
      foreach rf {rise fall} {
        lassign [dict get $measured $key $rf arc] edge arc
        foreach side {min max} {
          lassign [min_view_arc $edge $arc $side] delay slew
          set found [dict get $measured $key $rf $side]
          dict lappend found delays [expr {[dict get $found arrival] + $delay - [dict get $found own]}]
          dict lappend found slews $slew
          dict set measured $key $rf $side $found
        }
      }
    }
  }

  # Late side against the model
  set worst 0.0
  set worst_at ""
  set replaced {}
  set spread 0.0
  set spread_at ""
  dict for {key groups} $arcs {
    foreach {table rf kind} {cell_rise rise delays rise_transition rise slews cell_fall fall delays fall_transition fall slews} {
      lassign [dict get $groups $table] number index written
      set late  [dict get $measured $key $rf max $kind]
      set early [dict get $measured $key $rf min $kind]
      foreach value $written found $late earliest $early {
        set off [expr {abs($found - $value)}]
        if {$off > $worst} { set worst $off; set worst_at "[lindex $key 0] $table" }
        if {$kind eq "delays" && $value - $earliest > $spread} { set spread [expr {$value - $earliest}]; set spread_at [lindex $key 0] }
      }
      dict set replaced $number [join [lmap value $early { format %.5f $value }] ,]
    }
  }
  if {$worst > $tolerance} {
    error [format "min_view: the late side is %.4f ps off %s in %s, over %.2f ps; the session does not time the model's arcs as the writer did" \
      $worst $worst_at $max_lib $tolerance]
  }

  # Min library
  if {![regexp {^library \(([^)]+)\) \{} [lindex $lines 0] -> name]} { error "min_view: no library line in $max_lib" }
  lset lines 0 "library (${name}_min) \{"
  set commented 0
  for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[dict exists $replaced $number]} {
      regsub {values\("[^"]*"\)} $line "values(\"[dict get $replaced $number]\")" line
      lset lines $number $line
    } elseif {!$commented && [regexp {^(\s*comment\s*:\s*)"([^"]*)";} $line -> head comment]} {
      # A comment of the model's own, such as its insertion delay, is kept.
      set note "Generated by flow/common/min_view.tcl: earliest arrivals beside [file tail $max_lib]"
      if {$comment ne ""} { append note ". $comment" }
      lset lines $number "$head\"$note\";"
      set commented 1
    }
  }
  if {!$commented} { error "min_view: no comment attribute in $max_lib" }
  set channel [open $min_lib w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  puts [format "min_view: %s written, %d arcs, late side within %.4f ps of the model, earliest up to %.1f ps ahead (%s)" \
    $min_lib [dict size $arcs] $worst $spread $spread_at]
}
