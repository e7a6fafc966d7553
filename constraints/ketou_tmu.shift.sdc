# ============================================================================
# ketou_tmu.shift.sdc
# Ketou-TMU top level, scan shift mode
# ============================================================================

# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The header SRAMs have a typical view only, so their arcs carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flip-flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses both reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk: chains 0 to 7 and the core ports
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set core_in  [get_ports {req_valid req_data[*] smp_ready l2_rd_valid l2_rd_data[*] l2_req_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {req_ready smp_valid smp_data[*] l2_req_valid l2_req_addr[*] l2_rd_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core -max 5000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0    $core_out

# ----------------------------------------------------------------------------
# pclk: chain 8 and APB
# ----------------------------------------------------------------------------

set apb [at_mean_arrival pclk]

set apb_in  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[8]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]

set_input_delay  {*}$apb -max 5000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Test mode takes both resets straight into both domains, where they stay
# released while the chains shift. They are bounded as asynchronous inputs,
# from the port with no input delay and without a hold check, by 943 ps, the
# specification's largest max delay. rst_n missed that bound by 89.2 ps in
# the flat timing of run top_route_2, on paths that started 464 ps late (see
# below); a bound of half the shift period broke the limit.
# The zero input delay counts from each clock's ideal edge, not from the
# reference register of the port budgets: from there it put the registers'
# mean clock latency (464 ps at SS on the top of run top_route_2) ahead of
# a path whose bound ignores clock latency.
set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# rst_n reaches the core registers and the bridge's pclk half.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn reaches the pclk registers and the bridge's core half.
set_max_delay 943 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# The shift clocks are asynchronous to each other, and every functional path
# between the domains goes through the APB bridge's synchronizers. Each path
# is bounded to 943 ps, the longest bound of the specification, without hold.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The same holds for the bridge's return path into pclk.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Thermal sensor
# ----------------------------------------------------------------------------

# ALARM has no arc in the sensor's view. It enters clk through a synchronizer,
# so its wire to the first stage is bounded to one core period without hold.
# OpenSTA warns that the pin is no valid startpoint, yet it starts the bounded
# path there, as the reports show. An input delay on the pin, which would end
# the warning, is refused by sign-off because it stands in for the pin's fanin.
set_max_delay 943 -ignore_clock_latency -from [get_pins u_sensor/ALARM]
set_false_path -hold -from [get_pins u_sensor/ALARM]
