# ============================================================================
# timing_model.tcl
# Max and min Liberty views of the routed top, one mode and corner
# ============================================================================

set root   $::env(PROJECT_ROOT)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set top    $::env(HANDOFF_TOP_BUILD)
set out    $::env(HANDOFF_OUT)
set work   $::env(HANDOFF_WORK)
set slice_lib     $::env(HANDOFF_SLICE_BUILD)/views/tmu_slice_$corner.lib
set slice_min_lib $::env(HANDOFF_SLICE_BUILD)/views/tmu_slice_${corner}_min.lib

source $root/flow/common/kit.tcl
source $root/flow/common/min_view.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The ICG cells' clock arc carries a when condition, and OpenSTA passes no
# rising edge through a gate whose SE is held at 1. In shift mode that left
# 3,029 of the top's 4,676 registers unclocked, five inputs without arcs and
# the clk insertion delay 5.5 ps off at SS (run clean_rebuild_1), so the SEQ
# views are read from a copy without the condition.
proc read_seq_without_icg_when {file} {
  global work
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if {$count == 0} { error "timing_model: no ICG clock-arc condition in $file" }
  # A copy of a kit file stays outside the repository.
  set copy [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] handoff_[pid]_[file tail $file]]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  puts "timing_model: [file tail $file] read without $count ICG conditions"
  read_liberty $copy
  file delete $copy
}

source $kit_dir/liberty_suppressions.tcl
foreach file [kit_liberty_files $corner] {
  if {[string match *_SEQ_* [file tail $file]]} {
    read_seq_without_icg_when $file
  } else {
    read_liberty $file
  }
}

# The slice's max view holds its latest arcs alone, so its min view is read
# beside it. Otherwise the earliest arrivals through the slices would be
# their latest ones.
read_liberty -max $slice_lib
read_liberty -min $slice_min_lib
read_liberty $root/views/thermal_sensor_[string tolower $corner].lib

# ----------------------------------------------------------------------------
# Routed top
# ----------------------------------------------------------------------------

read_db $top/final.odb
read_spef $top/final.spef

# The mode's SDC as flow/handoff/view_sdc.py leaves it. The port budgets
# count from the registers' mean clock arrival, which the SDC's helper
# measures only once the tree is built.
set ::clock_tree_built 1
read_sdc $out/ketou_tmu_$mode.view.sdc
set_propagated_clock [all_clocks]

set insertion {}
foreach clock {clk pclk} {
  set mean [mean_clock_arrival $clock]
  dict set insertion $clock $mean
  puts [format "timing_model: %s %s %s mean clock arrival %.1f ps" $mode $corner $clock $mean]
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

set model     $work/ketou_tmu_${mode}_$corner.lib
set min_model $work/ketou_tmu_${mode}_${corner}_min.lib
write_timing_model -library_name ketou_tmu_${mode}_[string tolower $corner] -cell_name ketou_tmu $model

# ----------------------------------------------------------------------------
# Clock tree paths
# ----------------------------------------------------------------------------

# write_timing_model takes a slice's clk pin for a sink, without the slice's
# own tree behind it. At SS its min_clock_tree_path for clk read 141.4 ps,
# the arrival at u_slice1/clk, where the slices' registers see the clock
# 216 ps later, and at FF its max fall path read 101.0 ps for 315.1 ps (run
# clean_rebuild_1). The paths are found again here, with the slice's own
# tree added at each slice pin (the earliest from its min view, the latest
# from its max view), and written into both views. Derates are set aside
# first, as the writer does.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
sta::worst_slack_cmd max

proc clock_tree_values {library pin_name} {
  set channel [open $library]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\") \{" $text]
  if {$start < 0} { error "timing_model: no pin $pin_name in $library" }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  if {$end < 0} { set end [string length $text] }
  set block [string range $text $start $end]
  set values {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.e]+)"\);}]
    if {![regexp $pattern $block -> rise fall]} { error "timing_model: no $side clock tree path on $pin_name in $library" }
    dict set values $side rise $rise
    dict set values $side fall $fall
  }
  return $values
}

# Earliest or latest latency (ps) of one clock edge at a pin, counted from
# that edge at the clock's source.
proc edge_arrival {pin clock edge side} {
  set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
  set source [[sta::find_clock $clock] time $edge]
  set times {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ \\S+ \\S+ $clock $mark \\(clock prop" [$path tag]]} { lappend times [expr {[$path arrival] - $source}] }
  }
  $paths finish
  if {![llength $times]} { return "" }
  return [expr {1e12 * [tcl::mathfunc::$side {*}$times]}]
}

set slice_tree [dict create \
  min [dict get [clock_tree_values $slice_min_lib clk] min] \
  max [dict get [clock_tree_values $slice_lib clk] max]]

proc clock_tree_paths {clock} {
  global slice_tree
  set found {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set sliced [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "tmu_slice"}]
    foreach edge {rise fall} {
      foreach side {min max} {
        set time [edge_arrival $pin $clock $edge $side]
        if {$time eq ""} continue
        if {$sliced} { set time [expr {$time + [dict get $slice_tree $side $edge]}] }
        if {![dict exists $found $side $edge] || [tcl::mathfunc::$side $time [dict get $found $side $edge]] == $time} {
          dict set found $side $edge $time
        }
      }
    }
  }
  foreach side {min max} { foreach edge {rise fall} {
    if {![dict exists $found $side $edge]} { error "timing_model: no $edge arrival of $clock at any register" }
  } }
  return $found
}

set tree_paths {}
foreach clock {clk pclk} { dict set tree_paths $clock [clock_tree_paths $clock] }

# ----------------------------------------------------------------------------
# Min view
# ----------------------------------------------------------------------------

# The writer keeps the latest delay of each arc, which made output hold read
# up to 181 ps too good at SS (release 1.0). The earliest delays go into a
# min view of the same arcs, read with read_liberty -min beside the model.
# write_min_view leaves the session on the lumped-capacitance calculator
# with loads on the outputs, so it runs after the clock tree paths are found.
write_min_view $model $min_model

# ----------------------------------------------------------------------------
# Finished views
# ----------------------------------------------------------------------------

# Liberty has no attribute for the reference that the port budgets count
# from, so it is given in the library's comment, after the min view's own.
set comment [format "clk insertion delay %.1f ps, pclk insertion delay %.1f ps: mean clock arrival at the registers, from which the port budgets count" \
  [dict get $insertion clk] [dict get $insertion pclk]]

# Both views take the same clock tree paths and comment.
proc finish_view {written_view final_view} {
  global tree_paths comment
  set channel [open $written_view]
  set text [read $channel]
  close $channel

  foreach clock {clk pclk} {
    set written [clock_tree_values $written_view $clock]
    set found [dict get $tree_paths $clock]
    set start [string first "pin(\"$clock\") \{" $text]
    foreach side {min max} {
      foreach edge {rise fall} {
        set before [dict get $written $side $edge]
        set after  [dict get $found $side $edge]
        puts [format "timing_model: %s %s %s %s clock tree path %.2f ps, written %.2f ps" \
          [file tail $final_view] $clock $side $edge $after $before]
        # Away from the slices both must agree, or the search above is wrong.
        if {$clock eq "pclk" && abs($after - $before) > 0.5} {
          error "timing_model: pclk $side $edge clock tree path $after ps against $before ps in $written_view"
        }
      }
      set at [string first "timing_type : ${side}_clock_tree_path;" $text $start]
      foreach edge {rise fall} {
        set at    [string first "cell_$edge\(scalar\)" $text $at]
        set first [expr {[string first "values(\"" $text $at] + 8}]
        set last  [expr {[string first "\")" $text $first] - 1}]
        set text  [string replace $text $first $last [format %.5f [dict get $found $side $edge]]]
      }
    }
  }

  if {![regexp {\n\s*comment\s*: "([^"]*)";} $text whole written_comment]} {
    error "timing_model: no comment attribute in $written_view"
  }
  set full_comment [expr {$written_comment eq "" ? $comment : "$written_comment. $comment"}]
  set at [string first $whole $text]
  set text [string replace $text $at [expr {$at + [string length $whole] - 1}] \
    "\n  comment                        : \"$full_comment\";"]

  set channel [open $final_view w]
  puts -nonewline $channel $text
  close $channel
  puts "timing_model: $final_view written"
}

# The max view goes last, since make takes it for the pair.
finish_view $min_model $out/ketou_tmu_${mode}_${corner}_min.lib
finish_view $model     $out/ketou_tmu_${mode}_$corner.lib
