# ============================================================================
# pin_table.tcl
# Signal pins of a top database by interface
# ============================================================================

# PIN_TABLE_ODB names the database and PIN_TABLE_OUT the RST file to write.

proc fail {message} {
  puts "PIN_TABLE FAIL $message"
  exit 1
}

foreach name {PIN_TABLE_ODB PIN_TABLE_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set database $::env(PIN_TABLE_ODB)
set output   $::env(PIN_TABLE_OUT)

if {![file exists $database]} { fail "missing $database" }
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no block" }
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# Each signal pin must match exactly one pattern list.
set interfaces {
  {L2 (l2_*)}                 {l2_*}
  {texture request (req_*)}   {req_*}
  {sample (smp_*)}            {smp_*}
  {APB (apb_*)}               {apb_*}
  {clocks and resets}         {clk pclk rst_n presetn}
  {scan and test}             {scan_en test_mode scan_in* scan_out*}
}

proc interface_of {name} {
  set found {}
  foreach {label patterns} $::interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend found $label; break }
    }
  }
  if {[llength $found] != 1} { fail "pin $name matches [llength $found] interfaces" }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Edge, layer and position of each pin
# ----------------------------------------------------------------------------

proc edges_of {box} {
  set die $::die
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  return $edges
}

set rows    {}
set signals 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set interface [interface_of $name]

  set edges  {}
  set layers {}
  set positions {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set box_edges [edges_of $box]
      if {[llength $box_edges] != 1} { fail "pin $name has a shape on [llength $box_edges] die edges" }
      lappend edges $box_edges
      lappend layers [[$box getTechLayer] getName]
      if {$box_edges in {west east}} {
        lappend positions [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      } else {
        lappend positions [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set edges  [lsort -unique $edges]
  set layers [lsort -unique $layers]
  set positions [lsort -unique -real $positions]
  if {[llength $edges] != 1}     { fail "pin $name lies on [llength $edges] edges" }
  if {[llength $layers] != 1}    { fail "pin $name lies on [llength $layers] layers" }
  if {[llength $positions] != 1} { fail "pin $name has [llength $positions] positions along its edge" }

  dict lappend rows [list $interface [lindex $edges 0] [lindex $layers 0]] [lindex $positions 0]
  incr signals
}
if {$signals == 0} { fail "$database has no signal pin" }

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# The pitch is the smallest distance between neighbouring pins of a row.
set table {}
foreach {label patterns} $interfaces {
  set found 0
  foreach key [lsort [dict keys $rows]] {
    lassign $key interface edge layer
    if {$interface ne $label} continue
    set found 1
    set positions [lsort -real [dict get $rows $key]]
    set count [llength $positions]
    set span [format "%.3f to %.3f" [lindex $positions 0] [lindex $positions end]]
    if {$count > 1} {
      set pitch ""
      foreach low [lrange $positions 0 end-1] high [lrange $positions 1 end] {
        set step [expr {$high - $low}]
        if {$pitch eq "" || $step < $pitch} { set pitch $step }
      }
      set pitch [format %.3f $pitch]
    } else {
      set pitch "."
    }
    lappend table [list $label $edge $layer $count $span $pitch]
  }
  if {!$found} { fail "no pin of interface $label" }
}

# ----------------------------------------------------------------------------
# RST table
# ----------------------------------------------------------------------------

set header {Interface Edge Layer Pins {Span (um)} {Pitch (um)}}
set widths {}
foreach column [lsearch -all $header *] {
  set width [string length [lindex $header $column]]
  foreach row $table { set width [expr {max($width, [string length [lindex $row $column]])}] }
  lappend widths $width
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc table_line {cells widths} {
  set parts {}
  foreach cell $cells width $widths { lappend parts [format "%-*s" $width $cell] }
  return [string trimright [join $parts "  "]]
}

set file [open $output w]
puts $file ".. Generated by scripts/pin_table.tcl from [file tail [file dirname $database]]/[file tail $database]; do not edit."
puts $file ""
puts $file $rule
puts $file [table_line $header $widths]
puts $file $rule
foreach row $table { puts $file [table_line $row $widths] }
puts $file $rule
close $file

puts "PIN_TABLE $signals signal pins in [llength $table] rows, written to $output"
