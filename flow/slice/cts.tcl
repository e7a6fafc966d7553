# ============================================================================
# cts.tcl
# Slice clock tree, SRAM clock hookup, timing repair
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/gate.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

source $kit_dir/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach file [kit_liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}

read_db $::env(SLICE_BUILD)/3_2_detail_place.odb
read_sdc $::env(PROJECT_ROOT)/constraints/tmu_slice.func.sdc
kit_set_rc
kit_set_dont_use
set block [ord::get_db_block]

# The platform's clock wire estimate is M2-like. The trunks run on M5 and
# above, so the tree is sized against M5.
set_wire_rc -clock -layer M5

proc report_corners {label} {
  puts "============================================================"
  puts "Timing: $label"
  puts "============================================================"
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "%-4s setup wns %8.1f  tns %10.1f   hold wns %8.1f  tns %10.1f   arrival %6.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}] \
      [mean_clock_arrival clk $corner]]
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off clk here and put on
# the register tree once it is built.
set clock_net [$block findNet clk]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    if {[$iterm getNet] ne $clock_net} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not on clk"
    }
    $iterm disconnect
    dict lappend sram_clock_pins $inst $iterm
  }
}
puts "cts: clock pins of [dict size $sram_clock_pins] SRAMs taken off clk"

# ----------------------------------------------------------------------------
# Clock gates to SLVT
# ----------------------------------------------------------------------------

# The kit's ICG cells are kept from repair, so the gates stay as synthesized
# unless swapped here. The SLVT gate has 10 ps less enable setup at SS.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "cts: $swapped clock gates swapped to ICGx2_ASAP7_75t_SL"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------

# Leaf buffers of clk's own tree drive flip-flops and are reached from clk
# through buffers alone. Gated leaves are left out, since the SRAMs run
# ungated.
set leaf_buffers {}
set visited {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set clocks_flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    } elseif {[string match SDF* $master]} {
      set clocks_flops 1
    }
  }
  if {$clocks_flops} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaf_buffers [$iterm getInst]
      }
    }
  }
}
if {![llength $leaf_buffers]} {
  error "cts: no ungated register leaf found on clk"
}

# Each SRAM gets a buffer of its own beside its clock pins, driven from the
# same net as its nearest leaf buffer, so that it sees a leaf's latency. Hung
# straight on a leaf, six 25 fF pins made the SRAMs 230 ps later than the
# flops at SS.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
dict for {sram iterms} $sram_clock_pins {
  set box [[lindex $iterms 0] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set best ""
  set best_distance 0
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }

  # The buffer starts at the pin and is legalized onto the nearest row.
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s from %s, leaf %s" [$sram getName] [$buffer getName] \
    [$parent getName] [$best getName]]
  incr index
}
detailed_placement

# ----------------------------------------------------------------------------
# Decoder clock gate delay
# ----------------------------------------------------------------------------

# The clock gates sit high in the tree, and the enables of the pointer,
# unpack and single-line gates missed setup by up to 40 ps at SS, from rst_n
# through the hold open term. RVT buffers ahead of each gate's clock pin move
# the gate and its registers later. Every path into and out of these domains
# had over 100 ps of setup slack. The pointer's high line is loaded from the
# fill port, so the pointer gates get one buffer only: with two, its
# registers came 55 ps after the mean arrival.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set delayed_gates {
  u_decoder.u_pointer.u_gate_low.u_icg   1
  u_decoder.u_pointer.u_gate_high.u_icg  1
  u_decoder.u_unpack.u_gate.u_icg        2
  u_decoder.g_single.u_gate.u_icg        2
}
set index 0
foreach {name stages} $delayed_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "cts: no clock gate $name"
  }
  set clock_pin [$gate findITerm CLK]
  set upstream [$clock_pin getNet]
  lassign [$gate getLocation] x y
  $clock_pin disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $delay_master "clkdelay_${index}_$stage"]
    set net [odb::dbNet_create $block "clknet_delay_${index}_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set upstream $net
  }
  $clock_pin connect $upstream
  incr index
}
detailed_placement

# ----------------------------------------------------------------------------
# Reset branch for the clock gates
# ----------------------------------------------------------------------------

# Every clock gate is held open by !rst_n and is clocked about 160 ps ahead
# of the registers at SS, because it sits high in the tree. Behind the reset's
# own buffer tree the enables missed setup by 65 ps, so the gates' reset
# inputs get a branch of their own straight from the port.
set reset_nets {}
set pending [list [[$block findBTerm rst_n] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $reset_nets [$net getName]]} continue
  dict set reset_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

set reset_pins {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set frontier [list [[$inst findITerm ENA] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          if {[dict exists $reset_nets [[$input getNet] getName]]} {
            lappend reset_pins $input
          } else {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
}
if {![llength $reset_pins]} {
  error "cts: no clock gate enable is reached from rst_n"
}

set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] reset_gate_buffer]
set branch_net [odb::dbNet_create $block reset_gate_branch]
[$branch_buffer findITerm A] connect [[$block findBTerm rst_n] getNet]
[$branch_buffer findITerm Y] connect $branch_net
set count 0
foreach iterm [lsort -unique $reset_pins] {
  $iterm disconnect
  $iterm connect $branch_net
  incr count
}

# The branch buffer stands at the pin, so that the port's own driver sees a
# short wire and the strong buffer drives the long one.
set pin_box [lindex [[lindex [[$block findBTerm rst_n] getBPins] 0] getBoxes] 0]
$branch_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMax]
$branch_buffer setPlacementStatus PLACED
puts "cts: $count clock gate reset inputs moved to reset_gate_branch"
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets against the tree
# ----------------------------------------------------------------------------

# The port delays count from the mean arrival at the registers, which is
# known only now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/tmu_slice.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_corners "clock tree"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold keeps 6 ps at the placement estimate, since flat timing reads hold
# inside the slice about 5 ps worse than the slice alone.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 6 -max_buffer_percent 30 -max_utilization 70

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports $::env(SLICE_BUILD)/reports
file mkdir $reports

estimate_parasitics -placement
report_cell_summary "clock tree"
report_corners "clock tree repaired"
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay max -scenes SS -group_path_count 200 -slack_max 0 -format end >> $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt

# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------

global_connect
gate_macros
gate_supplies {VDD VSS} 1
flow_gate_finish "clock tree"

write_db $::env(SLICE_BUILD)/4_cts.odb
