# ============================================================================
# kf_refit_func.sdc : kf_refit constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set clk_period 1000

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% instead of 5%
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# scan_en and test_mode are held at 0 in functional mode. The flow sets
# FREE_SCAN_ENABLE so that repair also sees the shift and bypass paths.
if {![info exists ::env(FREE_SCAN_ENABLE)]} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    # scan_en switches only around a 10 ns shift and test_mode only between
    # test sessions, so their own paths get the shift period for setup.
    # Timed at 1 GHz they pull every SE pin and the clock gates' test pins
    # into setup repair.
    set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold  9  -from [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous to clk at the pin and feeds only the first stage of
# the reset synchronizer, which is bounded to one period from the pin
# instead of an input delay.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer resolves a late or early rst_n, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# Candidates from the track-cluster matcher
set candidate_inputs  [get_ports {candidate_valid candidate_data[*]}]
set candidate_outputs [get_ports {candidate_ready}]
set_input_delay  {*}$outside -max 400 $candidate_inputs
set_input_delay  {*}$outside -min 0   $candidate_inputs
set_output_delay {*}$outside -max 400 $candidate_outputs
set_output_delay {*}$outside -min 0   $candidate_outputs

# Stubs from the stub router, across the die
set stub_inputs [get_ports {stub_valid stub_data[*]}]
set_input_delay {*}$outside -max 500 $stub_inputs
set_input_delay {*}$outside -min 0   $stub_inputs

# Results to the electron sorter
set result_inputs  [get_ports {result_ready}]
set result_outputs [get_ports {result_valid result_data[*]}]
set_input_delay  {*}$outside -max 450 $result_inputs
set_input_delay  {*}$outside -min 0   $result_inputs
set_output_delay {*}$outside -max 450 $result_outputs
set_output_delay {*}$outside -min 0   $result_outputs

# Scan and test
set test_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 500 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 500 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs
