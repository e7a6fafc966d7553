# ============================================================================
# repair.tcl
# Fanout repair and SS timing of the loop
# ============================================================================
# Environment: TOP, NETLIST, WORK

set work $::env(WORK)
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries
set lefdir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefdir/asap7_tech_1x_201209.lef
read_lef $lefdir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lefdir/fakeram7_256x32.lef
read_lef $lefdir/fakeregfile_64x64.lef
foreach group {seq simple ao oa invbuf} {
  read_liberty $work/$group.lib
}
read_liberty $libdir/fakeram7_256x32.lib
read_liberty $libdir/fakeregfile_64x64.lib
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Ports land on flip-flops on both sides
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 2 [all_outputs]

# Buffering without placed wires, as the flow does before placement
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
repair_design
repair_timing -setup -setup_margin 0

# Reports
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
puts "instances [llength [get_cells *]]"

# Port paths
puts "== worst input path"
report_checks -from $inputs -path_delay max -fields {fanout} -digits 1
puts "== worst output path"
report_checks -to [all_outputs] -path_delay max -fields {fanout} -digits 1
