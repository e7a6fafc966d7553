# ============================================================================
# scan_stitch.tcl
# Stitch scan flip-flops into chains by location
# ============================================================================

# The kit's scan flip-flop drives QN only, so every stage of a chain inverts
# the shifted data. A chain that ends on an inverting count of stages must be
# read back inverted by the shift test.

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The flops climb the west half of their group and come back down the east
# half, so both ends of the chain lie near the south edge.
proc scan_order {flops} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set by_x [lsort -integer -index 1 $placed]
  set middle [expr {[llength $by_x] / 2}]
  set west [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$middle - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $middle end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Chain links
# ----------------------------------------------------------------------------

# Joins each flop's SI to the previous QN, starting from head_net, and
# returns the net of the last QN.
proc scan_link {block order head_net} {
  set previous $head_net
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $previous
    }
  }
  return $previous
}

# ----------------------------------------------------------------------------
# Block chains
# ----------------------------------------------------------------------------

# Every scan flop of the block goes into one of the chains, which take equal
# shares of the core from west to east. Chain k runs from port in_port[k] to
# out_port[k], and the output port is taken off the constant that the RTL
# ties it to.
# Synthesis ties the RTL's scan outputs low, either straight from a tie cell
# or through a buffer of a shared one. The driver left on the old net would
# fight the chain's last flop once the port is moved, so it is removed, and the
# tie too when nothing else reads it.
proc scan_remove_constant {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} return
  set driver [[lindex $iterms 0] getInst]
  set master [[$driver getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $driver
  } elseif {[string match BUF* $master]} {
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    if {$input_net ne "NULL" && ![llength [$input_net getBTerms]]} {
      scan_remove_constant $input_net
    }
  }
  if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

proc scan_stitch {block in_port out_port chains} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x]
    }
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "scan_stitch: $count scan flops for $chains chains"
  }
  set by_x {}
  foreach entry [lsort -integer -index 1 $flops] {
    lappend by_x [lindex $entry 0]
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set order [scan_order [lrange $by_x $first $last]]

    # Chain input
    set in_term [$block findBTerm "${in_port}\[$chain\]"]
    if {$in_term eq "NULL"} { error "scan_stitch: no port ${in_port}\[$chain\]" }
    set head [$in_term getNet]
    if {$head eq "NULL"} {
      set head [odb::dbNet_create $block "${in_port}\[$chain\]"]
      $in_term connect $head
    }

    set tail [scan_link $block $order $head]

    # Chain output
    set out_term [$block findBTerm "${out_port}\[$chain\]"]
    if {$out_term eq "NULL"} { error "scan_stitch: no port ${out_port}\[$chain\]" }
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $tail
    if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
      scan_remove_constant $old_net
    }
    puts [format "scan_stitch: chain %d holds %d flops" $chain [llength $order]]
  }
}
