# ============================================================================
# eco.tcl
# One ECO round on the routed top: slew, clock-pin slew, setup and hold
# ============================================================================

# ECO_IN and ECO_SPEF name the routed database and its extraction, ECO_OUT the
# database written. A round that finds nothing to repair writes its input
# unchanged and routes nothing.

source [file dirname [info script]]/corners.tcl
source $project_root/flow/common/gate.tcl

read_db $::env(ECO_IN)
kit_set_dont_use
kit_set_rc
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $project_root/constraints/ketou_tmu.func.sdc
set_propagated_clock [all_clocks]
foreach corner $top_corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# The SDC counts port budgets from the registers' mean clock arrival as it
# stands when the SDC is read. Read again once the parasitics are in, it
# takes the reference register that sign-off takes: on the slice of run
# slice_route_3, the first reading put rst_n 7.7 ps ahead of sign-off's. The
# SPEF is read once more, since the SDC's set_load follows it.
read_sdc $project_root/constraints/ketou_tmu.func.sdc
set_propagated_clock [all_clocks]
foreach corner $top_corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]
set round [file rootname [file tail $::env(ECO_OUT)]]
report_check_types -max_slew -max_capacitance -violators > $build_dir/${round}_before.rpt

# The flow's routed timing read setup 118 ps better than sign-off's on the
# top of run top_route_1, because its extraction had no via resistance. The
# rounds repair to a few picoseconds more than the stage margins, since
# sign-off's extraction and the router's last patches still move slack.
set setup_margin 8
set hold_margin  10
set clock_slew_limit 60e-12

proc clock_pins_over {limit} {
  sta::worst_slack_cmd max
  set over {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set slew [[lindex [$pin vertices] 0] slew rise max]
    if {$slew >= $limit} { lappend over $pin $slew }
  }
  return $over
}

# ----------------------------------------------------------------------------
# Netlist fixes found by sign-off
# ----------------------------------------------------------------------------

# A synchronizer stage (a flop inside a tmu_sync, or one named stageN) that
# ends a scan chain drives the port as well as its next stage, which sign-off's
# crossings check fails (run top_route_6: chain 8 ended on
# u_apb_bridge_pclk.u_ack_sync.sync_out, stage 2 of 3, whose other load is
# ack_stage3). The one flop that such a stage feeds (through logic, not
# counting scan inputs) is taken out of its place in its chain and put after
# the stage, until the chain ends on a flop that is no stage or that feeds
# more than one flop. With check 1 nothing changes and the count of chains to
# fix is returned.
proc scan_sync_stage {name} {
  return [expr {[string match *_sync.* $name] || [string match *stage\[0-9\]* $name]}]
}
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
# Flops (and blocks) that the net reaches through logic, scan inputs left out.
proc scan_functional_loads {net skip} {
  set found {}
  set seen {}
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach n $frontier {
      if {[dict exists $seen [$n getId]]} continue
      dict set seen [$n getId] 1
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $skip} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
          if {[[$iterm getMTerm] getName] in {SI SE}} continue
          dict set found [$inst getName] $inst
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next_frontier [$out getNet] }
        }
      }
    }
    set frontier $next_frontier
  }
  return [dict values $found]
}
proc scan_tail_repair {block check} {
  set fixed 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    # The port's load on the chain: the port itself, or the input of the
    # output buffers between it and the chain's last flop.
    set sink $bterm
    set tail_net [$bterm getNet]
    set driver ""
    for {set depth 0} {$depth < 4 && $tail_net ne "NULL"} {incr depth} {
      set driver [scan_net_driver $tail_net]
      if {$driver eq ""} break
      set master [[$driver getInst] getMaster]
      if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} break
      set sink [[$driver getInst] findITerm A]
      set tail_net [$sink getNet]
      set driver ""
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
    set stage [$driver getInst]
    if {![scan_sync_stage [$stage getName]]} continue
    set loads [scan_functional_loads $tail_net $sink]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] isBlock]} continue
    incr fixed
    if {$check} continue
    for {set moves 0} {[scan_sync_stage [$stage getName]]} {incr moves} {
      if {$moves >= 4} { error "scan_tail_repair: [$bterm getName] still ends on [$stage getName]" }
      set loads [scan_functional_loads $tail_net $sink]
      if {[llength $loads] != 1} break
      set flop [lindex $loads 0]
      if {[[$flop getMaster] isBlock] || $flop eq $stage} break
      # Take the flop out of its chain: its successor's SI joins its own SI's net.
      set flop_qn [[$flop findITerm QN] getNet]
      set successor ""
      foreach iterm [$flop_qn getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set successor $iterm }
      }
      if {$successor eq ""} { error "scan_tail_repair: [$flop getName] has no successor in its chain" }
      $successor disconnect
      $successor connect [[$flop findITerm SI] getNet]
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $tail_net
      $sink disconnect
      $sink connect $flop_qn
      puts "eco: [$bterm getName] ended on [$stage getName]; its next stage [$flop getName] moves behind it"
      set stage $flop
      set tail_net $flop_qn
    }
  }
  return $fixed
}

# A tie cell is a weak driver: on a long net its loads see the wire's slew
# (run top_route_6: _22127_, one TIELO for the tag SRAM's write data and five
# buffers to the slices, 388 ps at the buffers against 320 ps). Each load of
# a tie net with a load pin over tie_slew_limit gets a tie cell of its own at
# the pin. With check 1 nothing changes and the count of such nets is returned.
set tie_slew_limit 250e-12
proc tie_fanout_repair {block check round} {
  global tie_slew_limit
  sta::worst_slack_cmd max
  set dbu [$block getDbUnitsPerMicron]
  set nets 0
  set index 0
  foreach tie [$block getInsts] {
    set master [$tie getMaster]
    if {![string match TIE* [$master getName]]} continue
    set output ""
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads {}
    set worst 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} continue
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [$vertex slew $edge max]
          if {$slew > $worst} { set worst $slew }
        }
      }
    }
    if {$worst < $tie_slew_limit || [llength $loads] < 2} continue
    incr nets
    if {$check} continue
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set name tie_${round}_$index
      set new [odb::dbInst_create $block $master $name]
      $new setLocation $x $y
      $new setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block tie_net_${round}_$index]
      foreach new_iterm [$new getITerms] {
        if {[$new_iterm isOutputSignal]} { $new_iterm connect $new_net }
      }
      $iterm disconnect
      $iterm connect $new_net
      incr index
    }
    puts [format "eco: tie net %s (%.1f ps at a load) gets a tie cell at each of its %d loads" \
            [$net getName] [expr {1e12 * $worst}] [llength $loads]]
    odb::dbInst_destroy $tie
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  }
  return $nets
}

# A port register behind its own clock buffer comes late by that buffer
# (run top_route_6: u_fill_engine.l2_req_valid, which drives the port
# l2_req_valid, sat behind a BUFx4 on the SRAMs' leaf and was clocked 62 ps
# after the mean, against sign-off's port skew limit of 47 ps). Such a
# register more than 30 ps after the mean moves to the nearest register leaf
# within 20 um whose buffer output is within 20 ps of the mean, and the
# buffer that it leaves is removed.
# A port register has a constrained path from an input port or to an output
# port, as the port skew check counts them.
proc port_register {inst} {
  set name [$inst getName]
  foreach {from to} [list [all_inputs] [get_pins -of_objects [get_cells $name] -filter "direction == input"] \
                          [get_pins -of_objects [get_cells $name] -filter "direction == output"] [all_outputs]] {
    foreach path_end [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] {
      if {[get_property $path_end slack] < 1e30} { return 1 }
    }
  }
  return 0
}
proc port_register_clock_moves {block check} {
  set dbu [$block getDbUnitsPerMicron]
  set mean [mean_clock_arrival clk SS]
  set leaves {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk_regs [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [llength [$net getITerms]] > 20} continue
    set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set arrival [clock_arrival_ps $pin SS]
    if {abs($arrival - $mean) > 20} continue
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net $x $y $arrival]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL" || ![string match clknet_eco_* [$clock_net getName]]} continue
    set arrival [clock_arrival_ps "[$inst getName]/CLK" SS]
    if {$arrival - $mean <= 30 || ![port_register $inst]} continue
    # The leaf that feeds the register's own buffer is the one that it left.
    set source "NULL"
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} { set source [[[$iterm getInst] findITerm A] getNet] }
    }
    lassign [$clock_pin getAvgXY] found x y
    set best ""
    set best_distance [expr {20 * $dbu}]
    foreach leaf $leaves {
      lassign $leaf net lx ly larrival
      if {$net eq $source} continue
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    if {$best eq ""} {
      puts [format "eco: port register %s is %.1f ps after the mean, with no leaf near it" [$inst getName] [expr {$arrival - $mean}]]
      continue
    }
    lassign $best net lx ly larrival
    incr moved
    if {$check} continue
    $clock_pin disconnect
    $clock_pin connect $net
    set buffer ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer ne "" && [llength [$clock_net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $clock_net
    }
    puts [format "eco: port register %s was %.1f ps after the mean and moves to %s (%.1f ps, %.1f um away)" \
            [$inst getName] [expr {$arrival - $mean}] [$net getName] [expr {$larrival - $mean}] [expr {double($best_distance) / $dbu}]]
  }
  return $moved
}
set scene_ss [sta::find_scene SS]
set scene_ff [sta::find_scene FF]
set work [list \
  scan_tail [scan_tail_repair $block 1] \
  tie       [tie_fanout_repair $block 1 $round] \
  port_clock [port_register_clock_moves $block 1] \
  slew      [sta::max_slew_violation_count] \
  cap       [sta::max_capacitance_violation_count] \
  clock     [expr {[llength [clock_pins_over $clock_slew_limit]] / 2}] \
  setup_ps  [expr {1e12 * [sta::worst_slack_scene $scene_ss max]}] \
  hold_ps   [expr {1e12 * min([sta::worst_slack_scene $scene_ss min], [sta::worst_slack_scene $scene_ff min])}] \
  boundary  [llength [boundary_endpoints $::boundary_hold_margin_ps]]]
puts "eco: $round starts from $work"
if {[dict get $work scan_tail] == 0 && [dict get $work tie] == 0 && [dict get $work port_clock] == 0 \
    && [dict get $work slew] == 0 && [dict get $work cap] == 0 && [dict get $work clock] == 0 \
    && [dict get $work boundary] == 0 \
    && [dict get $work setup_ps] >= $setup_margin - 3 && [dict get $work hold_ps] >= $hold_margin - 3} {
  puts "eco: $round has nothing to repair and writes its input unchanged"
  write_db $::env(ECO_OUT)
  exit 0
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc placement_signature {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [placement_signature $inst]
}
set connected {}
foreach net [$block getNets] {
  dict set connected [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

global_route -start_incremental
scan_tail_repair $block 0
tie_fanout_repair $block 0 $round
repair_design -slew_margin 15 -cap_margin 15

# Clock pins are held to 60 ps at TT, which the tree builder does not check.
# Every buffer that drives a register or SRAM clock pin over 60 ps at SS is
# given the next size up, and a pin still over it gets a buffer of its own.
set next_size {
  BUFx4_ASAP7_75t_L   BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L   BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L  BUFx16f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}
set resized {}
foreach {pin slew} [clock_pins_over $clock_slew_limit] {
  set iterm [sta::sta_to_db_pin $pin]
  foreach load [[$iterm getNet] getITerms] {
    if {![$load isOutputSignal]} continue
    set driver [$load getInst]
    set master [[$driver getMaster] getName]
    if {[dict exists $next_size $master] && ![dict exists $resized [$driver getName]]} {
      $driver swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
      dict set resized [$driver getName] $master
    }
  }
  puts [format "eco: %s clock slew %.1f ps" [get_full_name $pin] [expr {1e12 * $slew}]]
}
puts "eco: [dict size $resized] clock buffers resized"

set dbu [$block getDbUnitsPerMicron]
# Sign-off holds the pins to 60 ps at TT, where slews are about 12% below
# SS (u_chroma_quad.read_q: 68.8 ps at TT, 77.1 ps at SS), so a pin gets its
# own buffer only above 64 ps at SS.
set index 0
foreach {pin slew} [clock_pins_over 64e-12] {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_eco_${round}_$index -net_name clknet_eco_${round}_$index
  # insert_buffer appends a number to the names it is given, so the new
  # net is found from the register's clock pin.
  [$iterm getNet] setSigType CLOCK
  puts [format "eco: %s still %.1f ps, own buffer on %s" [get_full_name $pin] [expr {1e12 * $slew}] [[$iterm getNet] getName]]
  incr index
}

port_register_clock_moves $block 0

repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold repair can put a delay cell where a setup path shares the hold path
# (an HB4 after the request queue's entry mux cost issue_data 114 ps at SS in
# run top_route_2). Each delay cell on a path under the setup margin takes the
# next smaller size while the hold slack through it stays over the margin.
set smaller_delay {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67}
set delay_swaps 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -scenes $scene_ss -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach point [get_property $path_end points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(HB[1-4]xp67)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavor]} {
        dict set candidates [$inst getName] [list $inst $size $flavor [get_property $point pin]]
      }
    }
  }
  set changed_this_pass 0
  dict for {name entry} $candidates {
    lassign $entry inst size flavor pin
    if {![dict exists $smaller_delay $size]} continue
    set old_master [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster [dict get $smaller_delay $size]$flavor]
    if {[get_property $pin slack_min] < $hold_margin + 2} {
      $inst swapMaster $old_master
      continue
    }
    incr delay_swaps
    incr changed_this_pass
  }
  if {!$changed_this_pass} break
}
puts "eco: $delay_swaps delay cells made smaller on setup paths"
# The boundary rounds of repair_hold estimate the parasitics again after each
# round. A routed database read in a new session has no global route to
# estimate from, so they use the placement estimate.
# The last rounds (ECO_HOLD_SETUP_MARGIN set) have little or no round after
# them to mend setup, so their hold repair keeps that much setup slack. In
# run top_route_6, round 2's hold cells on the req_data inputs (an HB4
# driving three entries) left +9.6 ps in the estimate and -5.3 ps once
# routed; rounds 3 and 4 keep 15 ps.
set hold_setup_margin [expr {[info exists ::env(ECO_HOLD_SETUP_MARGIN)] ? $::env(ECO_HOLD_SETUP_MARGIN) : 0}]
repair_hold $hold_margin -placement $hold_setup_margin
detailed_placement
check_placement -verbose

# Every net that gained or lost a pin, or touches a cell that was added or
# moved, loses its wires and is routed again.
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  if {![dict exists $connected $name] || [dict get $connected $name] ne $pins} {
    dict set changed $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [placement_signature $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed [$net getName] $net
  }
}
# The router stopped with DRT-1231 on a pin that no change touched, whose
# access the rerouted neighbours had taken (a flip-flop's SE pin in the first
# top round). The cells beside every moved or added cell, within 1 um in x on
# the same or the next rows, lose their nets' wires too, and so do the cells
# that an earlier attempt of any round named in DRT-1231 (eco.no_access
# beside ECO_OUT, one instance name a line).
set dbu [$block getDbUnitsPerMicron]
set bin [expr {4 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] $inst
}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [placement_signature $inst]} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x_low  [expr {[$box xMin] - $dbu}]
  set x_high [expr {[$box xMax] + $dbu}]
  set y_low  [expr {[$box yMin] - [$box getDY]}]
  set y_high [expr {[$box yMax] + [$box getDY]}]
  for {set bx [expr {$x_low / $bin - 1}]} {$bx <= $x_high / $bin} {incr bx} {
    for {set by [expr {$y_low / $bin - 1}]} {$by <= $y_high / $bin} {incr by} {
      if {![dict exists $bins [list $bx $by]]} continue
      foreach other [dict get $bins [list $bx $by]] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x_low || [$obox xMin] > $x_high || [$obox yMax] < $y_low || [$obox yMin] > $y_high} continue
        dict set touched [$other getName] $other
      }
    }
  }
}
# In run top_route_6's round 2, freeing only the named cell moved the error
# to a neighbour in each of three attempts (u_fill_engine.fl_line[163], then
# [160]): every cell within ECO_FREE_RADIUS um (10 by default) of a named
# cell now loses its nets' wires as well.
set free_radius [expr {[info exists ::env(ECO_FREE_RADIUS)] ? $::env(ECO_FREE_RADIUS) : 10}]
set no_access_file [file dirname $::env(ECO_OUT)]/eco.no_access
if {[file exists $no_access_file]} {
  set channel [open $no_access_file]
  set reach [expr {round($free_radius * $dbu)}]
  foreach name [split [string trim [read $channel]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    dict set touched $name $inst
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set bx [expr {($cx - $reach) / $bin - 1}]} {$bx <= ($cx + $reach) / $bin} {incr bx} {
      for {set by [expr {($cy - $reach) / $bin - 1}]} {$by <= ($cy + $reach) / $bin} {incr by} {
        if {![dict exists $bins [list $bx $by]]} continue
        foreach other [dict get $bins [list $bx $by]] {
          set obox [$other getBBox]
          if {[$obox xMax] < $cx - $reach || [$obox xMin] > $cx + $reach ||
              [$obox yMax] < $cy - $reach || [$obox yMin] > $cy + $reach} continue
          dict set touched [$other getName] $other
        }
      }
    }
  }
  close $channel
}
dict for {name inst} $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed [$net getName] $net
  }
}
puts "eco: [dict size $touched] cells moved, added or beside them"
# The last attempt of a round (ECO_REROUTE_ALL=1) frees every signal net's
# wires, so that the router computes every pin's access again; the global
# route then guides all of them.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set changed [$net getName] $net
  }
  puts "eco: last attempt, every signal net is routed again"
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/${round}_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# On DRT-1231 the instance is written to eco.no_access and the session
# exits with 3, so that make runs the round again with its nets freed.
repair_antennas
if {[catch {
  detailed_route \
    -output_drc $build_dir/${round}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
} message]} {
  # The error names only its code; the pin is on the message's log line.
  set log [file rootname $::env(ECO_OUT)].log
  set instance ""
  if {[file exists $log]} {
    set channel [open $log]
    foreach line [split [read $channel] "\n"] {
      regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $line -> instance
    }
    close $channel
  }
  if {$instance ne ""} {
    set channel [open $no_access_file a]
    puts $channel $instance
    close $channel
    puts "eco: DRT-1231 at $instance, the round runs again"
    exit 3
  }
  error $message
}

set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations"
if {[check_antennas -report_file $build_dir/${round}_antennas.rpt]} {
  puts "eco: antenna violations remain"
}
global_connect
gate_macros
gate_supplies {VDD VSS VDD_SENSE} 1
flow_gate_finish "eco"

report_cell_summary "eco"
write_db $::env(ECO_OUT)
