# ============================================================================
# check_slice_views.tcl
# Slice views in a wrapper against the routed slice
# ============================================================================

set root    [file normalize [file dirname [info script]]/..]
set part    $::env(CHECK_PART)
set mode    $::env(CHECK_MODE)
set corner  $::env(CHECK_CORNER)
set signoff $::env(CHECK_SIGNOFF)
set work    $::env(CHECK_WORK)
set timing  $signoff/timing/$mode/$corner
set view    ${mode}_$corner
set groups  {lk fl rst_n scan_in lr qd fs scan_out}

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

proc write_text {path text} {
  set channel [open $path w]
  puts $channel $text
  close $channel
}

proc sdc_lines {path} {
  split [string map [list "\\\n" " "] [read_text $path]] \n
}

proc group_of {port} {
  foreach {pattern group} {lk_* lk fl_* fl rst_n rst_n scan_in* scan_in lr_* lr qd_* qd fs_* fs scan_out* scan_out} {
    if {[string match $pattern $port]} { return $group }
  }
  fail "port $port is in no group"
}

proc group_label {group} {
  expr {$group in {lk fl lr qd fs} ? "${group}_*" : $group}
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Each budgeted port with its clock, its max and min delay (ps) and, for an
# output, its load (fF), from sign-off's effective SDC
proc port_budgets {path} {
  global groups
  set budgets {}
  foreach line [sdc_lines $path] {
    if {![regexp {^(set_input_delay|set_output_delay|set_load) } $line]} continue
    if {![regexp {\[get_ports \{(\S+)\}\]$} $line -> port]} { fail "unparsed line in $path: $line" }
    if {[regexp {^set_load -pin_load ([0-9.]+) } $line -> load]} {
      dict set budgets $port load $load
      continue
    }
    if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) } \
        $line -> direction value clock side]} {
      fail "unparsed line in $path: $line"
    }
    if {$clock ne "clk"} { fail "$port has a delay on $clock in $path" }
    group_of $port
    dict set budgets $port direction $direction
    dict set budgets $port $side [expr {1000.0 * $value}]
  }
  dict for {port budget} $budgets {
    if {![dict exists $budget direction]} { fail "$port has a load and no delay in $path" }
    set wanted [expr {[dict get $budget direction] eq "output" ? {min max load} : {min max}}]
    foreach key $wanted {
      if {![dict exists $budget $key]} { fail "$port has no $key in $path" }
    }
  }
  set found [lsort -unique [lmap port [dict keys $budgets] { group_of $port }]]
  foreach group $groups {
    if {$group ni $found} { fail "no port of group [group_label $group] in $path" }
  }
  return $budgets
}

set budgets [port_budgets $timing/effective.sdc]

# ----------------------------------------------------------------------------
# Slack tables
# ----------------------------------------------------------------------------

# {group direction check} -> worst slack (ps), or none where no path is
# timed. options gives, by direction, the way a path meets the objects.
proc group_slacks {objects options} {
  set found {}
  dict for {key pins} $objects {
    lassign $key group direction
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths [dict get $options $direction] $pins -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
      set worst none
      foreach path_end $ends {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
      }
      dict set found [list $group $direction $check] $worst
    }
  }
  return $found
}

proc write_table {path figures} {
  set lines [list "# Written by scripts/check_slice_views.tcl from $::timing."]
  dict for {key value} $figures { lappend lines [join [concat $key [list $value]] \t] }
  write_text $path [join $lines \n]
}

proc read_table {path} {
  set figures {}
  foreach line [split [read_text $path] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    if {[llength $fields] < 2} { fail "unparsed line in $path: $line" }
    dict set figures [lrange $fields 0 end-1] [lindex $fields end]
  }
  return $figures
}

# ----------------------------------------------------------------------------
# Routed slice
# ----------------------------------------------------------------------------

# Views, netlist and parasitics of the sign-off run. The SPEF is read with
# its own divider, as sign-off reads it.
proc read_routed_slice {} {
  global timing signoff
  set script [read_text $timing/sta.tcl]
  if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> libraries]} { fail "no Liberty list in $timing/sta.tcl" }
  if {![regexp {set ::so::spef "([^"]+)"} $script -> spef]} { fail "no SPEF in $timing/sta.tcl" }
  suppress_msg 1212
  foreach library $libraries {
    if {![file readable $library]} { fail "missing $library" }
    read_liberty $library
  }
  if {![file readable $signoff/layout/final.v]} { fail "missing $signoff/layout/final.v" }
  read_verilog $signoff/layout/final.v
  link_design tmu_slice
  if {![file readable $spef]} { fail "missing $spef" }
  if {![regexp {\n\*DIVIDER (\S)} [read_text $spef] -> divider]} { fail "no divider in $spef" }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

proc port_objects {} {
  set objects {}
  dict for {port budget} $::budgets {
    dict lappend objects [list [group_of $port] [dict get $budget direction]] [get_ports $port]
  }
  return $objects
}

# ============================================================================
# Sign-off: the routed slice as the sign-off run timed it
# ============================================================================

if {$part eq "signoff"} {
  read_routed_slice
  set_cmd_units -time ns -capacitance fF
  read_sdc $timing/effective.sdc
  set_cmd_units -time ps -capacitance fF

  # Worst slacks of the run
  set facts [read_text $timing/sta.tsv]
  foreach side {max min} {
    if {![regexp "\nworst\t$side\t(\[-0-9.e\]+)" $facts -> run_worst]} { fail "no worst $side slack in $timing/sta.tsv" }
    set here [expr {[sta::worst_slack_cmd $side] * 1e12}]
    puts [format "CHECK signoff %s %s worst %s slack %.2f ps, sign-off run %.2f ps" $mode $corner $side $here [expr {$run_worst * 1000}]]
    if {abs($here - $run_worst * 1000) > 0.05} { fail "worst $side slack $here ps is not the sign-off run's" }
  }

  write_table $work/signoff_$view.tsv [group_slacks [port_objects] {input -from output -to}]
  puts "CHECK signoff $mode $corner written"
  exit 0
}

# ============================================================================
# Plain: the routed slice in the views' own terms
# ============================================================================

# write_timing_model sets the derates aside and drives the ports ideally.
# The top counts the budgets from the slice's mean clock arrival, where
# sign-off counts them from the early or late arrival at one register.
if {$part eq "plain"} {
  read_routed_slice

  # Constraints without port delays, drivers and derates
  set kept {}
  foreach line [sdc_lines $timing/effective.sdc] {
    if {[regexp {^(set_input_delay|set_output_delay|set_driving_cell|set_timing_derate) } $line]} continue
    lappend kept $line
  }
  set plain_sdc $work/plain_$view.sdc
  write_text $plain_sdc "# Generated by scripts/check_slice_views.tcl from $timing/effective.sdc. Do not edit.\n[join $kept \n]"
  set_cmd_units -time ns -capacitance fF
  read_sdc $plain_sdc
  set_cmd_units -time ps -capacitance fF

  # Mean clock arrival at the standard-cell registers. The SRAM macros and
  # the clock gates are no sinks of the tree, as in the views' own mean.
  sta::worst_slack_cmd max
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock clk] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *_ASAP7_75t_* $cell] || [string match ICG* $cell]} continue
    set times {}
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop} [$path tag]]} { lappend times [$path arrival] }
      }
      $paths finish
    }
    if {![llength $times]} continue
    set sum [expr {$sum + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    incr count
  }
  if {!$count} { fail "no register on clk" }
  set insertion [expr {1e12 * $sum / $count}]

  # Budgets from the mean
  dict for {port budget} $budgets {
    foreach side {min max} {
      if {[dict get $budget direction] eq "input"} {
        set_input_delay [expr {[dict get $budget $side] + $insertion}] -clock clk -$side -add_delay [get_ports $port]
      } else {
        set_output_delay [expr {[dict get $budget $side] - $insertion}] -clock clk -$side -add_delay [get_ports $port]
      }
    }
  }
  set figures [group_slacks [port_objects] {input -from output -to}]
  dict set figures {insertion clk} $insertion
  write_table $work/plain_$view.tsv $figures
  puts [format "CHECK plain %s %s mean clock arrival clk %.1f ps" $mode $corner $insertion]
  exit 0
}

if {$part ne "wrapper"} { fail "unknown part $part" }

# ============================================================================
# Wrapper: the views between registers of the top
# ============================================================================

set model     $::env(CHECK_MODEL)
set min_model $::env(CHECK_MIN_MODEL)
set arrival   $::env(CHECK_ARRIVAL)
source $root/flow/common/kit.tcl
suppress_msg 1212
foreach file [kit_liberty_files $corner] {
  if {[regexp {_(SEQ|INVBUF)_RVT_} [file tail $file]]} { read_liberty $file }
}

# The view and its min view, loaded as the top loads them
foreach {side file} [list max $model min $min_model] {
  if {![file readable $file]} { fail "missing $file" }
  if {[catch {read_liberty -$side $file} message]} { fail "$file does not read: $message" }
}

# Insertion delay from the file beside the view
set insertion ""
foreach line [split [read_text $arrival] \n] {
  if {$line eq "" || [string match #* $line]} continue
  if {$insertion ne "" || ![string is double -strict $line]} { fail "unparsed line in $arrival: $line" }
  set insertion $line
}
if {$insertion eq ""} { fail "no mean clock arrival in $arrival" }

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# One register a port bit, on a clock branch that reaches it the slice's
# mean arrival after the clock pin
proc bit_name {port} { string map {[ _ ] ""} $port }

set buses {}
dict for {port budget} $budgets {
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus index]} {
    dict set buses $bus [expr {[dict exists $buses $bus] ? max($index, [dict get $buses $bus]) : $index}]
  } else {
    dict set buses $port -1
  }
}

set lines [list "// Generated by scripts/check_slice_views.tcl for [file tail $model]. Do not edit." \
  "module check_slice_views_wrapper (clk);" "  input clk;" \
  "  wire clk_top;" "  BUFx2_ASAP7_75t_R clk_tree (.A(clk), .Y(clk_top));"]
dict for {port budget} $budgets {
  set bit [bit_name $port]
  lappend lines "  wire slice_$bit;"
  if {[dict get $budget direction] eq "input"} {
    lappend lines "  DFFHQNx1_ASAP7_75t_R reg_$bit (.CLK(clk_top), .QN(slice_$bit));"
  } else {
    lappend lines "  DFFHQNx1_ASAP7_75t_R reg_$bit (.CLK(clk_top), .D(slice_$bit));"
  }
}
set connections [list ".clk(clk)"]
dict for {bus high} $buses {
  if {$high < 0} {
    lappend connections ".$bus\(slice_$bus\)"
    continue
  }
  set bits {}
  for {set index $high} {$index >= 0} {incr index -1} {
    if {![dict exists $budgets "$bus\[$index\]"]} { fail "$bus\[$index\] has no budget" }
    lappend bits slice_${bus}_$index
  }
  lappend connections ".$bus\({[join $bits {, }]}\)"
}
lappend lines "  tmu_slice u_slice ([join $connections {, }]);" "endmodule"
set netlist $work/wrapper_$view.v
write_text $netlist [join $lines \n]

read_verilog $netlist
if {[catch {link_design check_slice_views_wrapper} message]} { fail "the wrapper does not link: $message" }

dict for {port budget} $budgets {
  set pin [get_pins -quiet u_slice/$port]
  if {![llength $pin]} { fail "the view has no pin $port" }
  if {[get_full_name [get_nets -of_objects $pin]] ne "slice_[bit_name $port]"} { fail "u_slice/$port is not on its own register" }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set kept {}
foreach line [sdc_lines $timing/effective.sdc] {
  if {[regexp {^(create_clock|set_clock_uncertainty) } $line]} { lappend kept $line }
}
set clocks_sdc $work/wrapper_$view.sdc
write_text $clocks_sdc "# Generated by scripts/check_slice_views.tcl from $timing/effective.sdc. Do not edit.\n[join $kept \n]"
set_cmd_units -time ns -capacitance fF
read_sdc $clocks_sdc
set_cmd_units -time ps -capacitance fF
if {[get_name [all_clocks]] ne "clk"} { fail "$clocks_sdc gives clocks [get_name [all_clocks]], not clk alone" }

# The clock is propagated, as in the top's own timing. With an ideal clock
# OpenSTA takes the view's clock tree path off its arcs.
set_propagated_clock [all_clocks]
set_assigned_delay -cell -from clk_tree/A -to clk_tree/Y $insertion

# Budgets as the registers' own delays and checks
set register_pin [get_property [get_lib_pins */DFFHQNx1_ASAP7_75t_R/D] capacitance]
dict for {port budget} $budgets {
  set bit [bit_name $port]
  if {[dict get $budget direction] eq "input"} {
    set_assigned_delay -cell -from reg_$bit/CLK -to reg_$bit/QN -max [dict get $budget max]
    set_assigned_delay -cell -from reg_$bit/CLK -to reg_$bit/QN -min [dict get $budget min]
  } else {
    set_assigned_check -setup -from reg_$bit/CLK -to reg_$bit/D [dict get $budget max]
    set_assigned_check -hold  -from reg_$bit/CLK -to reg_$bit/D [expr {-[dict get $budget min]}]
    set_load [expr {[dict get $budget load] - $register_pin}] [get_nets slice_$bit]
  }
}

set objects {}
dict for {port budget} $budgets {
  dict lappend objects [list [group_of $port] [dict get $budget direction]] [get_pins u_slice/$port]
}
set view_slacks [group_slacks $objects {input -to output -through}]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# In the views' own terms the wrapper must give the routed slice's slacks.
# What remains is the interpolation in the load tables and the views' lumped
# driver load against the routed net, up to 0.8 ps on release 1.0's slice.
# A tolerance of 2 ps is allowed. Release 1.0's views, written with their
# outputs' load, missed output setup by 6.3 ps at FF, and a view's latest
# arrival read as its earliest overstates output hold by 5.4 ps or more.
#
# Shift mode reads the same views, which are written in func mode. The scan
# flops' arcs carry no condition on scan_en, so the routed slice times the
# same port paths in both modes and only the clock and budgets differ.
set tolerance 2.0

set signoff_slacks [read_table $work/signoff_$view.tsv]
set plain          [read_table $work/plain_$view.tsv]
set failed 0

# Insertion delay. The views' mean is taken with the derates, whose early
# and late factors differ, so 1 ps is allowed.
set plain_insertion [dict get $plain {insertion clk}]
set verdict [expr {abs($insertion - $plain_insertion) <= 1.0 ? "pass" : "FAIL"}]
if {$verdict ne "pass"} { set failed 1 }
puts [format "CHECK %-9s %-9s %9s %9s" $view clock view plain]
puts [format "CHECK %-9s %-9s %9.1f %9.1f %s" $view clk $insertion $plain_insertion $verdict]

puts [format "CHECK %-9s %-9s %-7s %-6s %9s %9s %9s %9s" $view group dir check signoff plain view residual]
dict for {key slack} $view_slacks {
  lassign $key group direction check
  foreach table {signoff_slacks plain} name {signoff plain} {
    if {![dict exists [set $table] $key]} { fail "no $name figure for $key" }
  }
  set signoff_slack [dict get $signoff_slacks $key]
  set plain_slack   [dict get $plain $key]
  if {"none" in [list $slack $plain_slack $signoff_slack]} {
    set verdict [expr {$slack eq $plain_slack && $slack eq $signoff_slack ? "pass" : "FAIL"}]
    set figures [format "%9s %9s %9s %9s" $signoff_slack $plain_slack $slack -]
  } else {
    set residual [expr {$slack - $plain_slack}]
    set verdict [expr {abs($residual) <= $tolerance ? "pass" : "FAIL"}]
    set figures [format "%9.1f %9.1f %9.1f %9.1f" $signoff_slack $plain_slack $slack $residual]
  }
  if {$verdict ne "pass"} { set failed 1 }
  puts [format "CHECK %-9s %-9s %-7s %-6s %s %s" $view [group_label $group] $direction $check $figures $verdict]
}

if {$failed} {
  puts "CHECK FAIL $mode $corner: the views depart from the routed slice by more than $tolerance ps"
  exit 1
}
puts "CHECK PASS $mode $corner"
exit 0
