# ============================================================================
# check_views.tcl
# Port timing of the hand-off model against the routed top
# ============================================================================

set root    [file normalize [file dirname [info script]]/..]
set part    $::env(CHECK_PART)
set mode    $::env(CHECK_MODE)
set corner  $::env(CHECK_CORNER)
set signoff $::env(CHECK_SIGNOFF)
set work    $::env(CHECK_WORK)
set views   $::env(CHECK_VIEWS)
set timing  $signoff/timing/$mode/$corner
set view    ${mode}_$corner
set groups  {req smp l2 apb scan}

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

proc read_checked {path} {
  if {![file readable $path]} { fail "missing $path" }
  return $path
}

proc write_text {path text} {
  set channel [open $path w]
  puts $channel $text
  close $channel
}

proc sdc_lines {path} {
  split [string map [list "\\\n" " "] [read_text $path]] \n
}

proc group_of {port} { lindex [split $port _] 0 }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Each port of the five groups with its clock, its max and min delay (ps)
# and, for an output, its load (fF), from sign-off's effective SDC.
proc port_budgets {path} {
  global groups
  set budgets {}
  foreach line [sdc_lines $path] {
    if {![regexp {^(set_input_delay|set_output_delay|set_load) } $line]} continue
    if {![regexp {\[get_ports \{(\S+)\}\]$} $line -> port]} { fail "unparsed line in $path: $line" }
    if {[group_of $port] ni $groups} continue
    if {[regexp {^set_load -pin_load ([0-9.]+) } $line -> load]} {
      dict set budgets $port load $load
      continue
    }
    if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) } \
        $line -> direction value clock side]} {
      fail "unparsed line in $path: $line"
    }
    if {[dict exists $budgets $port clock] && [dict get $budgets $port clock] ne $clock} {
      fail "$port has delays on two clocks in $path"
    }
    dict set budgets $port direction $direction
    dict set budgets $port clock $clock
    dict set budgets $port $side [expr {1000.0 * $value}]
  }
  dict for {port budget} $budgets {
    set wanted [expr {[dict exists $budget direction] && [dict get $budget direction] eq "output" ? {min max load} : {min max}}]
    foreach key $wanted {
      if {![dict exists $budget $key]} { fail "$port has no $key in $path" }
    }
  }
  foreach group $groups {
    if {![llength [dict keys $budgets ${group}_*]]} { fail "no port of group ${group}_* in $path" }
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
  set lines [list "# Written by scripts/check_views.tcl from $::timing."]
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
# Routed top
# ----------------------------------------------------------------------------

# Views, netlist and parasitics of the sign-off run. With hand-off slices,
# the slices are read from the hand-off's max and min views, as the model's
# session read them, and the slice views that sign-off read must be the
# hand-off's own.
proc read_routed_top {{handoff_slices 0}} {
  global timing signoff views corner
  set script [read_text $timing/sta.tcl]
  if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> libraries]} { fail "no Liberty list in $timing/sta.tcl" }
  if {![regexp {set ::so::spef "([^"]+)"} $script -> spef]} { fail "no SPEF in $timing/sta.tcl" }
  suppress_msg 1212
  set slice_names {}
  foreach library $libraries {
    if {![file readable $library]} { fail "missing $library" }
    if {$handoff_slices && [string match tmu_slice_* [file tail $library]]} {
      set name [file tail $library]
      if {$name ni [list tmu_slice_$corner.lib tmu_slice_${corner}_min.lib]} { fail "sign-off read $library, no slice view of $corner" }
      if {[read_text $library] ne [read_text $views/$name]} { fail "$views/$name is not the slice view that sign-off read" }
      lappend slice_names $name
      continue
    }
    read_liberty $library
  }
  if {$handoff_slices} {
    if {"tmu_slice_$corner.lib" ni $slice_names} { fail "sign-off read no tmu_slice_$corner.lib" }
    read_liberty -max [read_checked $views/tmu_slice_$corner.lib]
    read_liberty -min [read_checked $views/tmu_slice_${corner}_min.lib]
  }
  if {![file readable $signoff/layout/final.v]} { fail "missing $signoff/layout/final.v" }
  read_verilog $signoff/layout/final.v
  link_design ketou_tmu
  if {![file readable $spef]} { fail "missing $spef" }
  read_spef $spef
}

proc port_objects {} {
  set objects {}
  dict for {port budget} $::budgets {
    dict lappend objects [list [group_of $port] [dict get $budget direction]] [get_ports $port]
  }
  return $objects
}

# ============================================================================
# Sign-off: the routed top as the sign-off run timed it
# ============================================================================

if {$part eq "signoff"} {
  read_routed_top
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
# Plain: the routed top in the model's own terms
# ============================================================================

# write_timing_model sets the derates aside and drives the ports ideally.
# The GPU counts the budgets from the unit's mean clock arrival, where
# sign-off counts them from the early or late arrival at one register.
if {$part eq "plain"} {
  read_routed_top 1

  # Constraints without port delays, drivers and derates
  set kept {}
  foreach line [sdc_lines $timing/effective.sdc] {
    if {[regexp {^(set_input_delay|set_output_delay|set_driving_cell|set_timing_derate) } $line]} continue
    lappend kept $line
  }
  set plain_sdc $work/plain_$view.sdc
  write_text $plain_sdc "# Generated by scripts/check_views.tcl from $timing/effective.sdc. Do not edit.\n[join $kept \n]"
  set_cmd_units -time ns -capacitance fF
  read_sdc $plain_sdc
  set_cmd_units -time ps -capacitance fF

  # Mean clock arrival
  sta::worst_slack_cmd max
  set insertion {}
  foreach clock {clk pclk} {
    set sum   0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock $clock] {
      if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set times {}
      foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop" [$path tag]]} { lappend times [$path arrival] }
        }
        $paths finish
      }
      if {![llength $times]} continue
      set sum [expr {$sum + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
      incr count
    }
    if {!$count} { fail "no register on $clock" }
    dict set insertion $clock [expr {1e12 * $sum / $count}]
  }

  # Budgets from the mean
  dict for {port budget} $budgets {
    set clock [dict get $budget clock]
    set mean  [dict get $insertion $clock]
    foreach side {min max} {
      if {[dict get $budget direction] eq "input"} {
        set_input_delay [expr {[dict get $budget $side] + $mean}] -clock $clock -$side -add_delay [get_ports $port]
      } else {
        set_output_delay [expr {[dict get $budget $side] - $mean}] -clock $clock -$side -add_delay [get_ports $port]
      }
    }
  }
  set figures [group_slacks [port_objects] {input -from output -to}]
  foreach clock {clk pclk} { dict set figures [list insertion $clock] [dict get $insertion $clock] }
  write_table $work/plain_$view.tsv $figures
  puts [format "CHECK plain %s %s mean clock arrival clk %.1f ps, pclk %.1f ps" $mode $corner [dict get $insertion clk] [dict get $insertion pclk]]
  exit 0
}

if {$part ne "wrapper"} { fail "unknown part $part" }

# ============================================================================
# Wrapper: the model between registers of the GPU
# ============================================================================

set model     $::env(CHECK_MODEL)
set min_model $::env(CHECK_MIN_MODEL)
source $root/flow/common/kit.tcl
suppress_msg 1212
foreach file [kit_liberty_files $corner] {
  if {[regexp {_(SEQ|INVBUF)_RVT_} [file tail $file]]} { read_liberty $file }
}

# The model and its min view, loaded as an integrator loads them
foreach {side file} [list max $model min $min_model] {
  if {![file readable $file]} { fail "missing $file" }
  if {[catch {read_liberty -$side $file} message]} { fail "$file does not read: $message" }
}

# Insertion delay from the comment, which both views must give alike
set insertion {}
foreach clock {clk pclk} {
  foreach file [list $model $min_model] {
    if {![regexp "$clock insertion delay (\[-0-9.\]+) ps" [read_text $file] -> value]} { fail "no $clock insertion delay in $file" }
    if {[dict exists $insertion $clock] && [dict get $insertion $clock] != $value} {
      fail "$clock insertion delay $value ps in $file against [dict get $insertion $clock] ps in $model"
    }
    dict set insertion $clock $value
  }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# One register a port bit, on a clock branch that reaches it the unit's
# insertion delay after the clock pin
proc bit_name {port} { string map {[ _ ] ""} $port }

set buses {}
dict for {port budget} $budgets {
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus index]} {
    dict set buses $bus [expr {[dict exists $buses $bus] ? max($index, [dict get $buses $bus]) : $index}]
  } else {
    dict set buses $port -1
  }
}

set lines [list "// Generated by scripts/check_views.tcl for [file tail $model]. Do not edit." \
  "module check_views_wrapper (clk, pclk);" "  input clk;" "  input pclk;"]
foreach clock {clk pclk} {
  lappend lines "  wire ${clock}_gpu;" "  BUFx2_ASAP7_75t_R ${clock}_tree (.A($clock), .Y(${clock}_gpu));"
}
dict for {port budget} $budgets {
  set bit   [bit_name $port]
  set clock [dict get $budget clock]
  lappend lines "  wire unit_$bit;"
  if {[dict get $budget direction] eq "input"} {
    lappend lines "  DFFHQNx1_ASAP7_75t_R reg_$bit (.CLK(${clock}_gpu), .QN(unit_$bit));"
  } else {
    lappend lines "  DFFHQNx1_ASAP7_75t_R reg_$bit (.CLK(${clock}_gpu), .D(unit_$bit));"
  }
}
set connections [list ".clk(clk)" ".pclk(pclk)"]
dict for {bus high} $buses {
  if {$high < 0} {
    lappend connections ".$bus\(unit_$bus\)"
    continue
  }
  set bits {}
  for {set index $high} {$index >= 0} {incr index -1} {
    if {![dict exists $budgets "$bus\[$index\]"]} { fail "$bus\[$index\] has no budget" }
    lappend bits unit_${bus}_$index
  }
  lappend connections ".$bus\({[join $bits {, }]}\)"
}
lappend lines "  ketou_tmu u_unit ([join $connections {, }]);" "endmodule"
set netlist $work/wrapper_$view.v
write_text $netlist [join $lines \n]

read_verilog $netlist
if {[catch {link_design check_views_wrapper} message]} { fail "the wrapper does not link: $message" }

# Each bit on the model's pin of its own name
dict for {port budget} $budgets {
  set pin [get_pins -quiet u_unit/$port]
  if {![llength $pin]} { fail "the model has no pin $port" }
  if {[get_full_name [get_nets -of_objects $pin]] ne "unit_[bit_name $port]"} { fail "u_unit/$port is not on its own register" }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Clocks, uncertainty and crossings
set kept {}
foreach line [sdc_lines $timing/effective.sdc] {
  if {[regexp {^(create_clock|set_clock_uncertainty) } $line]} { lappend kept $line }
  if {[regexp {^set_(max_delay|false_path) .*-from \[get_clocks \{\w+\}\]\s+-to \[get_clocks \{\w+\}\]} $line]} { lappend kept $line }
}
set clocks_sdc $work/wrapper_$view.sdc
write_text $clocks_sdc "# Generated by scripts/check_views.tcl from $timing/effective.sdc. Do not edit.\n[join $kept \n]"
set_cmd_units -time ns -capacitance fF
read_sdc $clocks_sdc
set_cmd_units -time ps -capacitance fF
if {[llength [all_clocks]] != 2} { fail "$clocks_sdc gives [llength [all_clocks]] clocks, not clk and pclk" }

# The clocks are propagated, as in the GPU's own timing. With ideal clocks
# OpenSTA takes the model's clock tree path off its arcs.
set_propagated_clock [all_clocks]
foreach clock {clk pclk} {
  set_assigned_delay -cell -from ${clock}_tree/A -to ${clock}_tree/Y [dict get $insertion $clock]
}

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
    set_load [expr {[dict get $budget load] - $register_pin}] [get_nets unit_$bit]
  }
}

set objects {}
dict for {port budget} $budgets {
  dict lappend objects [list [group_of $port] [dict get $budget direction]] [get_pins u_unit/$port]
}
set model_slacks [group_slacks $objects {input -to output -through}]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# In the model's own terms the wrapper must give the routed top's slacks,
# with output hold from the min view against the earliest arrival. What
# remains is the interpolation in the clk-to-output load tables and the
# mean taken with and without derates. That came to 1.2 ps in run
# clean_rebuild_1, and with min views on release 1.0's databases to 1.4 ps
# (smp_* output setup, SS), with output hold 0.6 to 1.3 ps below the routed
# top's. A tolerance of 3 ps is kept. A model written with its ports'
# driving cell missed by 5.5 to 24 ps at the inputs at SS, and release 1.0's
# max views read alone put output hold 2.8 to 181 ps too good.
set tolerance 3.0

set signoff_slacks [read_table $work/signoff_$view.tsv]
set plain          [read_table $work/plain_$view.tsv]
set failed 0

# Insertion delay. The model's mean is taken with the derates, whose early
# and late factors differ, so 1 ps is allowed.
puts [format "CHECK %-9s %-8s %9s %9s" $view clock model plain]
foreach clock {clk pclk} {
  set model_value [dict get $insertion $clock]
  set plain_value [dict get $plain [list insertion $clock]]
  set verdict [expr {abs($model_value - $plain_value) <= 1.0 ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} { set failed 1 }
  puts [format "CHECK %-9s %-8s %9.1f %9.1f %s" $view $clock $model_value $plain_value $verdict]
}

puts [format "CHECK %-9s %-7s %-7s %-6s %9s %9s %9s %9s" $view group dir check signoff plain model residual]
dict for {key slack} $model_slacks {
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
  puts [format "CHECK %-9s %-7s %-7s %-6s %s %s" $view ${group}_* $direction $check $figures $verdict]
}

if {$failed} {
  puts "CHECK FAIL $mode $corner: the model departs from the routed top by more than $tolerance ps"
  exit 1
}
puts "CHECK PASS $mode $corner"
exit 0
