# ============================================================================
# handoff_sdc.tcl
# Stand-alone hand-off SDC, one mode and corner
# ============================================================================

set root    $::env(PROJECT_ROOT)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set top     $::env(HANDOFF_TOP_BUILD)
set signoff $::env(HANDOFF_SIGNOFF)
set out     $::env(HANDOFF_OUT)
set sdc     $root/constraints/ketou_tmu.$mode.sdc
set helper  /opt/signoff/sdc.tcl

proc fail {message} {
  puts "handoff_sdc: FAIL $::mode $::corner: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} { fail "missing $path" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

source $root/flow/common/kit.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The SEQ views are read without the ICG clock-arc condition, as for the
# timing models. With it, OpenSTA stops the clock at every gate whose SE is
# held at 1, and in shift mode most registers would drop out of the mean.
proc read_seq_without_icg_when {file} {
  set text [read_text $file]
  set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if {$count == 0} { fail "no ICG clock-arc condition in $file" }
  set copy [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] handoff_sdc_[pid]_[file tail $file]]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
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
read_liberty $::env(HANDOFF_SLICE_BUILD)/views/tmu_slice_$corner.lib
read_liberty $root/views/thermal_sensor_[string tolower $corner].lib

# ----------------------------------------------------------------------------
# Routed top
# ----------------------------------------------------------------------------

# read_db, not read_verilog, because at_mean_arrival finds the slices, SRAMs
# and sensor as blocks in the database and leaves their pins out of the mean.
# From a netlist it would count them.
read_db $top/final.odb
read_spef $top/final.spef

# ----------------------------------------------------------------------------
# Source text
# ----------------------------------------------------------------------------

set lines [split [read_text $sdc] \n]

set sourced {}
foreach number [lsearch -all -regexp $lines {^\s*source\M}] {
  if {![regexp {^\s*source\s+(\S+)\s*$} [lindex $lines $number] -> path] || $path ne $helper} {
    fail "$sdc:[expr {$number + 1}]: only the source of $helper can be taken out"
  }
  lappend sourced $number
}
if {[llength $sourced] != 1} { fail "$sdc sources $helper [llength $sourced] times, not once" }

set calls {}
foreach line $lines {
  if {[regexp {^\s*#} $line]} continue
  foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+(\w+)\]} $line] { dict set calls $clock 1 }
}
if {![dict size $calls]} { fail "$sdc has no at_mean_arrival call" }

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

# The SDC is read as sign-off reads it once the tree is built. The helper
# keeps each register it returned in ::clock_arrival::chosen.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { fail "$sdc does not read: $message" }
set_propagated_clock [all_clocks]

set chosen {}
foreach key [array names ::clock_arrival::chosen] {
  if {![regexp {^(\w+),(.+)$} $key -> clock pin]} { fail "unparsed choice $key" }
  if {[dict exists $chosen $clock]} { fail "at_mean_arrival chose two registers on $clock" }
  dict set chosen $clock $pin
}
foreach clock [dict keys $calls] {
  if {![dict exists $chosen $clock]} { fail "at_mean_arrival chose no register on $clock" }
  puts [format "handoff_sdc: %s %s %-4s reference %s" $mode $corner $clock [dict get $chosen $clock]]
}

# Sign-off's choice from its effective SDC
set effective $signoff/ketou_tmu/timing/$mode/$corner/effective.sdc
set theirs {}
foreach line [split [read_text $effective] \n] {
  if {![string match *-reference_pin* $line]} continue
  if {![regexp {\-clock \[get_clocks \{(\w+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    fail "unparsed line in $effective: $line"
  }
  dict set theirs $clock $pin 1
}
foreach clock [lsort -unique [concat [dict keys $chosen] [dict keys $theirs]]] {
  set pins [expr {[dict exists $theirs $clock] ? [dict keys [dict get $theirs $clock]] : {}}]
  set ours [expr {[dict exists $chosen $clock] ? [dict get $chosen $clock] : "none"}]
  if {[llength $pins] != 1 || [lindex $pins 0] ne $ours} {
    fail "$clock reference $ours, sign-off's [expr {[llength $pins] ? [join $pins {, }] : {none}}] in $effective"
  }
}

# ----------------------------------------------------------------------------
# Hand-off text
# ----------------------------------------------------------------------------

# The source line goes, with a blank line that would be left doubled.
set first [lindex $sourced 0]
set last  $first
if {[string trim [lindex $lines [expr {$first - 1}]]] eq "" && [string trim [lindex $lines [expr {$first + 1}]]] eq ""} {
  incr last
}
set kept [lreplace $lines $first $last]

set text [join $kept \n]
dict for {clock pin} $chosen {
  set literal "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  set text [regsub -all "\\\[at_mean_arrival\\s+$clock\\\]" $text [string map {\\ \\\\ & \\&} $literal]]
}

# No other name that the helper defines may stay in a command.
set names {clock_arrival clock_tree_built}
foreach {match name} [regexp -all -inline -line {^proc\s+(\w+)} [read_text $helper]] { lappend names $name }
if {"at_mean_arrival" ni $names} { fail "no at_mean_arrival procedure found in $helper" }
foreach line [split $text \n] {
  if {[regexp {^\s*#} $line]} continue
  foreach name $names {
    if {[regexp "\\m$name\\M" $line]} { fail "$sdc: $name is left in the hand-off text: [string trim $line]" }
  }
  if {[regexp {^\s*source\M} $line] || [string match *$helper* $line]} {
    fail "$sdc: a source is left in the hand-off text: [string trim $line]"
  }
}

set header [list \
  "# Generated by flow/handoff/handoff_sdc.tcl from constraints/ketou_tmu.$mode.sdc" \
  "# on the routed top at $corner. Do not edit." \
  "# The port budgets count from the reference registers below, which sign-off" \
  "# chose at $corner. The clocks must be set propagated after this file is read."]
foreach clock [lsort [dict keys $chosen]] { lappend header [format "#   %-5s %s" $clock [dict get $chosen $clock]] }
lappend header ""

set channel [open $out w]
puts -nonewline $channel [join [concat $header [list $text]] \n]
close $channel
puts "handoff_sdc: $out written"
