# ============================================================================
# check_handoff_sdc.tcl
# Port slacks of the hand-off SDC against sign-off
# ============================================================================

set part    $::env(CHECK_PART)
set mode    $::env(CHECK_MODE)
set corner  $::env(CHECK_CORNER)
set signoff $::env(CHECK_SIGNOFF)
set work    $::env(CHECK_WORK)
set timing  $signoff/timing/$mode/$corner

proc fail {message} {
  puts "CHECK FAIL $::mode $::corner: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} { fail "missing $path" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc group_of {port} { lindex [split [regsub {\[.*$} $port ""] _] 0 }

proc table_path {name} { return $::work/${name}_${::mode}_$::corner.tsv }

# ============================================================================
# Compare: the two tables, port by port
# ============================================================================

# port -> {group direction setup hold}, slacks in ps or none.
proc read_table {path} {
  set rows {}
  foreach line [split [read_text $path] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 5} { fail "unparsed line in $path: $line" }
    foreach value [lrange $fields 3 4] {
      if {$value ne "none" && ![string is double -strict $value]} { fail "unparsed line in $path: $line" }
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  if {![dict size $rows]} { fail "no port in $path" }
  return $rows
}

if {$part eq "compare"} {
  # Both sessions time the same netlist, views and parasitics. The SDCs
  # differ only in how their times are written, sign-off's in ns rounded to
  # 1 fs and the hand-off's in ps, so 2 fs is allowed. It must stay below
  # 0.009 ps, the smallest step in early or late arrival from a reference
  # register to the one ranked next to it in func mode of release 1.0 (clk
  # at SS), or that register could stand in its place unseen.
  set tolerance 0.002

  set reference [read_table [table_path signoff]]
  set handoff   [read_table [table_path handoff]]
  foreach port [dict keys $reference] {
    if {![dict exists $handoff $port]} { fail "$port is timed with sign-off's SDC only" }
  }
  foreach port [dict keys $handoff] {
    if {![dict exists $reference $port]} { fail "$port is timed with the hand-off SDC only" }
  }

  # Worst slack and largest difference of each group
  set groups {}
  set failed 0
  dict for {port row} $reference {
    lassign $row group direction
    set other [dict get $handoff $port]
    if {[lrange $other 0 1] ne [list $group $direction]} { fail "$port is [lrange $other 0 1] with the hand-off SDC" }
    dict incr groups $group,ports
    foreach check {setup hold} index {2 3} {
      set theirs [lindex $row $index]
      set ours   [lindex $other $index]
      if {"none" in [list $theirs $ours]} {
        if {$theirs ne $ours} {
          if {[incr failed] <= 20} {
            puts "CHECK $mode $corner $port $check: $theirs with sign-off's SDC, $ours with the hand-off SDC"
          }
        }
        continue
      }
      set difference [expr {abs($ours - $theirs)}]
      if {$difference > $tolerance && [incr failed] <= 20} {
        puts [format "CHECK %s %s %s %s: %.4f ps with sign-off's SDC, %.4f ps with the hand-off SDC" \
          $mode $corner $port $check $theirs $ours]
      }
      foreach {key value} [list $check,signoff $theirs $check,handoff $ours] {
        if {![dict exists $groups $group,$key] || $value < [dict get $groups $group,$key]} { dict set groups $group,$key $value }
      }
      if {![dict exists $groups $group,difference] || $difference > [dict get $groups $group,difference]} {
        dict set groups $group,difference $difference
      }
    }
  }

  puts [format "CHECK %-5s %-2s %-8s %5s %10s %10s %10s %10s %10s" $mode $corner group ports \
    setup_so setup_ho hold_so hold_ho difference]
  foreach group [lsort -unique [lmap key [dict keys $groups] { lindex [split $key ,] 0 }]] {
    set figures {}
    foreach key {setup,signoff setup,handoff hold,signoff hold,handoff} {
      lappend figures [if {[dict exists $groups $group,$key]} { format %.3f [dict get $groups $group,$key] } else { list none }]
    }
    lappend figures [if {[dict exists $groups $group,difference]} { format %.4f [dict get $groups $group,difference] } else { list none }]
    puts [format "CHECK %-5s %-2s %-8s %5d %10s %10s %10s %10s %10s" $mode $corner $group [dict get $groups $group,ports] {*}$figures]
  }

  if {$failed} { fail "$failed port slacks differ by more than $tolerance ps" }
  puts "CHECK PASS $mode $corner"
  exit 0
}

# ============================================================================
# Routed top as the sign-off run timed it
# ============================================================================

set script [read_text $timing/sta.tcl]
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> libraries]} { fail "no Liberty list in $timing/sta.tcl" }
suppress_msg 1212
foreach library $libraries {
  if {![file readable $library]} { fail "missing $library" }
  read_liberty $library
}
if {![file readable $signoff/layout/final.v]} { fail "missing $signoff/layout/final.v" }
read_verilog $signoff/layout/final.v
link_design ketou_tmu
if {![file readable $signoff/parasitics/$corner.spef]} { fail "missing $signoff/parasitics/$corner.spef" }
read_spef $signoff/parasitics/$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

if {$part eq "signoff"} {
  if {![file readable $timing/effective.sdc]} { fail "missing $timing/effective.sdc" }
  set_cmd_units -time ns -capacitance fF
  if {[catch {read_sdc $timing/effective.sdc} message]} { fail "$timing/effective.sdc does not read: $message" }
  set_cmd_units -time ps -capacitance fF
} elseif {$part eq "handoff"} {
  set sdc $::env(CHECK_SDC)
  if {![file readable $sdc]} { fail "missing $sdc" }
  if {[catch {read_sdc $sdc} message]} { fail "$sdc does not read: $message" }
  set_propagated_clock [all_clocks]
} else {
  fail "unknown part $part"
}

# Sign-off times with these settings after its SDC. Recovery checks give the
# resets their paths to the flip-flops' asynchronous pins.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# With sign-off's SDC the session must give the run's own worst slacks.
set facts [read_text $timing/sta.tsv]
foreach side {max min} {
  if {![regexp "\nworst\t$side\t(\[-0-9.e\]+)" $facts -> run_worst]} { fail "no worst $side slack in $timing/sta.tsv" }
  set here [expr {[sta::worst_slack_cmd $side] * 1e12}]
  puts [format "CHECK %s %s %s worst %s slack %.3f ps, sign-off run %.3f ps" $part $mode $corner $side $here [expr {$run_worst * 1000}]]
  if {$part eq "signoff" && abs($here - $run_worst * 1000) > 0.05} { fail "worst $side slack $here ps is not the sign-off run's" }
}

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

proc worst_slack {ends} {
  set worst none
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "none" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} { fail "$name is $direction" }
  dict set rows $name [list [group_of $name] $direction none none]
}

# Outputs in one search each side, one path an output
foreach side {max min} index {2 3} {
  set ends [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $ends {
    set name [get_full_name [$path_end pin]]
    if {![dict exists $rows $name]} { fail "path to $name, which is no port" }
    set slack [expr {[$path_end slack] * 1e12}]
    set row [dict get $rows $name]
    if {[lindex $row $index] eq "none" || $slack < [lindex $row $index]} { dict set rows $name [lreplace $row $index $index $slack] }
  }
}

# Inputs one at a time, since a search keeps one path an endpoint
foreach port [all_inputs] {
  set name [get_full_name $port]
  set row [dict get $rows $name]
  foreach side {max min} index {2 3} {
    set row [lreplace $row $index $index [worst_slack [find_timing_paths -from $port -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1]]]
  }
  dict set rows $name $row
}

set lines [list "# Written by scripts/check_handoff_sdc.tcl, part $part, from $timing."]
dict for {name row} $rows {
  set fields [lrange $row 0 1]
  foreach slack [lrange $row 2 3] { lappend fields [if {$slack eq "none"} { list none } else { format %.4f $slack }] }
  lappend lines [join [concat [list $name] $fields] \t]
}
set channel [open [table_path $part] w]
puts $channel [join $lines \n]
close $channel
puts "CHECK $part $mode $corner written, [dict size $rows] ports"
exit 0
