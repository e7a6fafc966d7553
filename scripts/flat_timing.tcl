# ============================================================================
# flat_timing.tcl
# Flat timing of the top with all four slices
# ============================================================================
# Environment: FLAT_TOP_DIR and FLAT_SLICE_DIR (sign-off output folders with
# layout/final.v and parasitics/CORNER.spef), FLAT_CORNER (SS or FF),
# FLAT_MODE (func or shift), FLAT_REPORT (file for the path report).

set root      [file normalize [file dirname [info script]]/..]
set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set top_dir   $::env(FLAT_TOP_DIR)
set slice_dir $::env(FLAT_SLICE_DIR)
set kit       $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach vt {L R SL} name {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob $kit/asap7sc7p5t_${group}_${name}_${corner}_nldm_*.lib.gz] {
      read_liberty $file
    }
  }
  read_liberty [glob $kit/asap7sc7p5t_SEQ_${name}_${corner}_nldm_*.lib]
}
read_liberty $kit/fakeram7_256x32.lib
read_liberty $kit/fakeregfile_64x64.lib
read_liberty $root/views/thermal_sensor_[string tolower $corner].lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

foreach file [list $slice_dir/layout/final.v $top_dir/layout/final.v] {
  if {![file exists $file]} {
    puts "FLAT FAIL missing $file"
    exit 1
  }
}
read_verilog $slice_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design ketou_tmu

read_spef $top_dir/parasitics/$corner.spef
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $slice_dir/parasitics/$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set clock_tree_built 1
read_sdc $root/constraints/ketou_tmu.$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
puts [format "FLAT %s %s setup WNS %.1f ps, TNS %.1f ps" $mode $corner \
  [expr {$setup * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts [format "FLAT %s %s hold WNS %.1f ps" $mode $corner [expr {$hold * 1e12}]]

report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(FLAT_REPORT)

# Boundary hold to each slice must keep 25 ps, the margin that the top's hold
# repair was given, because this is where a slice's view and flat timing differ.
set failed [expr {$setup < 0 || $hold < 0}]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set pins [get_pins $slice/*]
  set into  [lindex [find_timing_paths -path_delay min -through $pins] 0]
  if {$into eq ""} {
    puts "FLAT FAIL no path through $slice"
    set failed 1
    continue
  }
  set slack [expr {[$into slack] * 1e12}]
  puts [format "FLAT %s %s boundary hold %s %.1f ps" $mode $corner $slice $slack]
  if {$mode eq "func" && $slack < 25.0} {
    set failed 1
  }
}

# The slice's port budgets hold when every path across its edge meets setup
# flat. Each slice's worst setup slack into its inputs and out of its
# outputs is printed beside the slice's own run, which times the same paths
# against the budgets alone.
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set inputs  [get_pins $slice/* -filter "direction == input"]
  set outputs [get_pins $slice/* -filter "direction == output"]
  foreach {label option pins} [list into -through $inputs out_of -through $outputs] {
    set path [lindex [find_timing_paths -path_delay max $option $pins] 0]
    if {$path eq ""} {
      puts "FLAT FAIL no setup path $label $slice"
      set failed 1
      continue
    }
    puts [format "FLAT %s %s boundary setup %s %s %.1f ps at %s" $mode $corner $label $slice \
      [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  }
}

if {$failed} {
  puts "FLAT FAIL $mode $corner"
  exit 1
}
puts "FLAT PASS $mode $corner"
