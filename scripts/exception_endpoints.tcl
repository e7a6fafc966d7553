# ============================================================================
# exception_endpoints.tcl
# Endpoints of the paths under each SDC exception
# ============================================================================

# Usage: source it in openroad or sta once a netlist and its SDC are loaded,
# with EXCEPTION_SDC naming that SDC and EXCEPTION_MODE a label for the lines.

foreach name {EXCEPTION_SDC EXCEPTION_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "exception_endpoints: $name is not set"
  }
}
set exception_sdc  $::env(EXCEPTION_SDC)
set exception_mode $::env(EXCEPTION_MODE)
if {![file readable $exception_sdc]} {
  error "exception_endpoints: cannot read $exception_sdc"
}

# ----------------------------------------------------------------------------
# Exception commands of the SDC
# ----------------------------------------------------------------------------

# The exceptions are evaluated again in a namespace of their own, where each
# exception command only records its arguments, so that the object queries
# inside them run as they did in read_sdc.
namespace eval ::exception_scan {
  variable found {}
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    proc $command {args} [format {
      variable found
      lappend found [list %s $args]
    } $command]
  }
}

set file [open $exception_sdc]
set line_number 0
set statement ""
set exceptions {}
while {[gets $file line] >= 0} {
  incr line_number
  if {$statement eq ""} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set first_line $line_number
  }
  append statement $line "\n"
  if {[string index $line end] eq "\\" || ![info complete $statement]} continue
  set text [string trim [regsub -all {\\\n} $statement " "]]
  set statement ""
  if {![regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s} $text]} continue
  set ::exception_scan::found {}
  namespace eval ::exception_scan $text
  lappend exceptions [list $first_line [regsub -all {\s+} $text " "] [lindex $::exception_scan::found 0]]
}
close $file
if {![llength $exceptions]} {
  error "exception_endpoints: no exception command in $exception_sdc"
}

# ----------------------------------------------------------------------------
# Endpoints by exception
# ----------------------------------------------------------------------------

# OpenSTA keeps no path under a false path. A -hold false path is listed by
# the max paths between its points instead, which the max delay on the same
# points keeps timed and which end at the same pins.
set every_endpoint {}
foreach exception $exceptions {
  lassign $exception first_line text recorded
  lassign $recorded command arguments

  set points {}
  set side max
  set words $arguments
  while {[llength $words]} {
    set words [lassign $words option]
    switch -- $option {
      -from - -to - -through {
        set words [lassign $words objects]
        lappend points $option $objects
      }
      -hold {
        if {$command ne "set_false_path"} { set side min }
      }
      -setup - -ignore_clock_latency - -start - -end - -reset_path {}
      default {
        if {[string is double -strict $option]} continue
        error "exception_endpoints: line $first_line, option $option is not handled"
      }
    }
  }
  if {$command eq "set_min_delay"} { set side min }

  set names {}
  foreach path [find_timing_paths {*}$points -path_delay $side \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  set names [lsort -unique $names]
  if {![llength $names]} {
    error "exception_endpoints: line $first_line, no path under \"$text\""
  }

  puts [format "exception %-6s line %-4d %5d endpoints  %s" $exception_mode $first_line [llength $names] $text]
  foreach name $names {
    puts [format "endpoint  %-6s line %-4d %s" $exception_mode $first_line $name]
    lappend every_endpoint $name
  }
}

set every_endpoint [lsort -unique $every_endpoint]
puts [format "union     %-6s %d endpoints under %d exceptions" $exception_mode [llength $every_endpoint] [llength $exceptions]]
