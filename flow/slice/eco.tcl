# ============================================================================
# eco.tcl
# Slew repair on the routed slice
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/gate.tcl

source $kit_dir/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach file [kit_liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}

read_db $::env(SLICE_BUILD)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/tmu_slice.func.sdc
set_propagated_clock [all_clocks]
kit_set_rc
kit_set_dont_use
set block [ord::get_db_block]
set reports $::env(SLICE_BUILD)/reports

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The global-route estimate read the select nets of the chroma quad about
# 15% lighter than extraction does, so their slew passed repair there and
# failed the Liberty limit of 320 ps on the routed slice. The SPEF comes from
# a session of its own, because extraction drops the router's patches from
# the database it runs in.
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SLICE_BUILD)/5_route.spef
}
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco_before.rpt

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

# Without the stage's layer ranges a rerouted clock net can drop to M2 and
# M3, which raised a leaf's clock slew from 62 to 76 ps in the first round.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15

# Clock pins are held to 60 ps at TT, which the tree builder does not check.
# Every buffer that drives a register or SRAM clock pin over 60 ps at SS is
# given the next size up.
set next_size {
  BUFx4_ASAP7_75t_L   BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L   BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L  BUFx16f_ASAP7_75t_L
}
set resized {}
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  set slew [[lindex [$pin vertices] 0] slew rise max]
  if {$slew < 60e-12} continue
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

# The larger clock buffers move their branches earlier, which cost two luma
# SRAM inputs their hold at FF in the first round of this ECO.
repair_timing -setup -setup_margin 5 -max_utilization 72
repair_timing -hold -hold_margin 6 -max_utilization 72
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
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $reports/5_3_eco_drc.rpt \
  -verbose 1

# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------

set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations"
if {$violations > 0} {
  gate_fail "eco: $violations routing violations"
}
if {[check_antennas -report_file $reports/5_3_eco_antennas.rpt]} {
  gate_fail "eco: antenna violations"
}
if {![design_is_routed]} {
  gate_fail "eco: unrouted nets remain"
}
global_connect
gate_supplies {VDD VSS} 1
flow_gate_finish "eco"

report_cell_summary "eco"
write_db $::env(SLICE_BUILD)/5_eco.odb
