# ============================================================================
# tcl_lint.tcl
# Structure check of the project's Tcl and SDC files
# ============================================================================
# Usage: tclsh scripts/tcl_lint.tcl FILE...
#
# Each file is split into its top-level commands as the interpreter splits
# them (info complete). A command that starts with a close brace, or a file
# that ends inside a command, fails: OpenROAD would stop there with
# 'invalid command name "}"' or a missing close brace, hours into a build.
# A slice ECO script with a pasted duplicate block fails it with two stray
# close braces. Only the files' structure is checked: command names,
# arguments and the bodies of procedures are left to the tools that run them.

proc lint_text {file text} {
  set failures 0
  set command ""
  set line_number 0
  set start 0
  foreach line [split $text "\n"] {
    incr line_number
    if {$command eq ""} { set start $line_number }
    append command $line "\n"
    if {![info complete $command]} continue
    set trimmed [string trim $command]
    set command ""
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} continue
    if {[string index $trimmed 0] eq "\}"} {
      puts "$file:$start: stray close brace"
      incr failures
    }
  }
  if {[string trim $command] ne ""} {
    puts "$file:$start: command not finished at the end of the file"
    incr failures
  }
  return $failures
}

if {![llength $argv]} {
  puts "tcl lint: no files given"
  exit 1
}
set failures 0
foreach file $argv {
  if {[catch {open $file} channel]} {
    puts "$file: cannot be read"
    incr failures
    continue
  }
  set text [read $channel]
  close $channel
  incr failures [lint_text $file $text]
}
puts "tcl lint: [llength $argv] files, $failures failures"
exit [expr {$failures ? 1 : 0}]
