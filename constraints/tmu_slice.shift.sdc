# ============================================================================
# tmu_slice.shift.sdc
# Slice scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period              10000
set setup_uncertainty      28
set hold_uncertainty        8

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs take 10% at every
# corner in place of the 5% that characterized cells get.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable and the test mode high, which selects the
# scan input of every flip-flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

if {![info exists ::slice_views] || !$::slice_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
  set_load 5.0 [all_outputs]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set port_max     [expr {0.50 * $period}]

# The data outputs hold as in func mode. A chain's tail drives a top scan
# port that keeps half the period itself, so scan_out leaves the top 2% more
# for its output buffer and wire.
set output_min   -60
set scan_max     [expr {0.52 * $period}]

set data_in      [get_ports {lk_* fl_* rst_n scan_in[*]}]
set data_out     [get_ports {lr_* qd_* fs_*}]
set scan_out     [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max $port_max   $data_in
set_input_delay  {*}$outside -min 0           $data_in
set_output_delay {*}$outside -max $port_max   $data_out
set_output_delay {*}$outside -min $output_min $data_out
set_output_delay {*}$outside -max $scan_max   $scan_out
set_output_delay {*}$outside -min 0           $scan_out
