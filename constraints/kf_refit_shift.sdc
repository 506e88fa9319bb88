# ============================================================================
# kf_refit_shift.sdc : kf_refit constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set clk_period 10000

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

# scan_en and test_mode are held at 1 while the chains shift. test_mode
# drives the reset from rst_n directly, past the synchronizer.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port, rst_n included, is a tester pin timed at 40% of the period
set outside_max [expr {0.40 * $clk_period}]
set outside_min 0

set outside [at_mean_arrival clk]

set inputs  [get_ports {rst_n candidate_valid candidate_data[*] stub_valid stub_data[*]
                        result_ready scan_en test_mode scan_in[*]}]
set outputs [get_ports {candidate_ready result_valid result_data[*] scan_out[*]}]
set_input_delay  {*}$outside -max $outside_max $inputs
set_input_delay  {*}$outside -min $outside_min $inputs
set_output_delay {*}$outside -max $outside_max $outputs
set_output_delay {*}$outside -min $outside_min $outputs

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# With test_mode at 1 the reset synchronizer's two flip-flops reach only the
# multiplexer input that test_mode deselects, and they are in no chain, so
# nothing they capture in this mode is observed (make check-shift-sync)
set_false_path -to [get_cells {u_reset_sync.*}]
