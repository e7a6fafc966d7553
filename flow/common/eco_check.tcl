# ============================================================================
# eco_check.tcl
# Result check of one ECO round, either level
# ============================================================================

# Instances that the round added, moved or resized, one name a line, as the
# round wrote them beside its database.
proc eco_changed_instances {file} {
  if {![file exists $file]} { error "eco check: no list of changed instances at $file" }
  set channel [open $file]
  set changed {}
  foreach name [split [read $channel] "\n"] {
    set name [string trim $name]
    if {$name ne ""} { dict set changed $name 1 }
  }
  close $channel
  return $changed
}

# A pin's cause: its own instance and the driver of its net. A port stands
# for the cells on its net.
proc eco_pin_causes {block name} {
  set causes {}
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco check: no pin or port $name" }
    set net [$bterm getNet]
  } else {
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "eco check: no instance for $name" }
    lappend causes [$inst getName]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "eco check: no pin $name" }
    set net [$iterm getNet]
  }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || $slash < 0} { lappend causes [[$iterm getInst] getName] }
    }
  }
  return $causes
}

# Slew, capacitance and fanout violators as report_check_types lists them.
# Any line that is not one of its headers or a violator stops the check.
proc eco_electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set violators {}
  set kind ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} continue
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} continue
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
      if {$kind eq ""} { error "eco check: violator before a heading: $line" }
      lappend violators $kind $pin $slack
      continue
    }
    error "eco check: unparsed line in report_check_types: $line"
  }
  return $violators
}

# Fails when the round's result has a slew, capacitance or fanout violation
# or a setup miss at any loaded corner on a cell that the round added, moved
# or resized, or on a net that such a cell drives.
proc eco_round_check {round changed_file corners} {
  set block   [ord::get_db_block]
  set changed [eco_changed_instances $changed_file]
  puts "eco check: $round changed [dict size $changed] instances"
  set made {}

  foreach {kind pin slack} [eco_electrical_violators] {
    set own 0
    foreach cause [eco_pin_causes $block $pin] {
      if {[dict exists $changed $cause]} { set own 1 }
    }
    puts "eco check: $round max $kind violated at $pin ($slack)[expr {$own ? ", made by this round" : ""}]"
    if {$own} { lappend made "max $kind at $pin" }
  }

  foreach corner $corners {
    set ends [find_timing_paths -path_delay max -scenes [sta::find_scene $corner] \
                -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    foreach path_end $ends {
      set slack [expr {1e12 * [$path_end slack]}]
      set end_name [get_full_name [$path_end pin]]
      set own ""
      foreach point [get_property $path_end points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL"} continue
        set name [[$iterm getInst] getName]
        if {[dict exists $changed $name]} { set own $name; break }
      }
      puts [format "eco check: %s setup %.1f ps at %s in %s%s" $round $slack $end_name $corner \
              [expr {$own ne "" ? ", through $own of this round" : ""}]]
      if {$own ne ""} { lappend made "setup at $end_name in $corner" }
    }
  }

  if {[llength $made]} {
    error "eco check: $round FAIL, [llength $made] violations made by its own repair: [join [lrange $made 0 9] {, }]"
  }
  puts "eco check: $round pass"
}
