# ============================================================================
# kf_tile_func.sdc : kf_tile constraints, functional mode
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

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# scan_en is held at 0 in functional mode. The flow sets FREE_SCAN_ENABLE so
# that hold repair also sees the shift paths into the scan-in pins.
if {![info exists ::env(FREE_SCAN_ENABLE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en switches only around a 10 ns shift, so its own paths get the
    # shift period for setup. Timed at 1 GHz they pull every SE pin and the
    # test pins of the clock gates into setup repair.
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold  9  -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

# The tile's views for the top are written without a driving cell, which
# write_timing_model would count into every arc.
if {![info exists ::env(NO_DRIVING_CELL)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# The flow limits fan-out so that repair splits wide nets early. A fan-out
# of 59 behind one BUFx10 routed to 333 ps of slew at FF against 320 ps
# (run 12, first layout), with its global-route estimate under the limit.
# Sign-off reads no fan-out limit (Liberty gives none either).
if {[info exists ::env(FLOW_MAX_FANOUT)]} {
    set_max_fanout $::env(FLOW_MAX_FANOUT) [current_design]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every tile port is registered on both sides, so a port path is a top
# register, top wire and repeaters, then a tile buffer and register (or the
# reverse). Inside the tile that is one buffer, at most about 60 um of wire
# and a setup or clock-to-output time, near 150 ps at the slow corner, and
# hold buffers at the inputs add to it. The tile keeps 320 ps of the 1000 ps
# period after 30 ps of uncertainty, so the top gets 65% of the period
# (650 ps) for its register, the band wire of up to 320 um and its repeaters.
# The hold budget of 0 ps asks the tile alone to meet hold at its inputs.
set outside_share 0.65
set outside_max   [expr {$outside_share * $clk_period}]
set outside_min   0

set outside [at_mean_arrival clk]

# Control
set control_inputs [get_ports {rst_n}]
set_input_delay {*}$outside -max $outside_max $control_inputs
set_input_delay {*}$outside -min $outside_min $control_inputs

# Load from the dispatcher
set load_inputs [get_ports {load_valid load_data[*]}]
set_input_delay {*}$outside -max $outside_max $load_inputs
set_input_delay {*}$outside -min $outside_min $load_inputs

# Stub requests and releases to the crossbar
set request_inputs  [get_ports {request_credit}]
set request_outputs [get_ports {request_valid request_address[*] request_track[*] release_valid release_track[*]}]
set_input_delay  {*}$outside -max $outside_max $request_inputs
set_input_delay  {*}$outside -min $outside_min $request_inputs
set_output_delay {*}$outside -max $outside_max $request_outputs
set_output_delay {*}$outside -min $outside_min $request_outputs

# Stub responses from the crossbar
set response_inputs [get_ports {response_valid response_track[*] response_data[*] response_overwritten}]
set_input_delay {*}$outside -max $outside_max $response_inputs
set_input_delay {*}$outside -min $outside_min $response_inputs

# Results to the merge
set refit_inputs  [get_ports {refit_credit}]
set refit_outputs [get_ports {refit_valid refit_track[*] refit_data[*]}]
set_input_delay  {*}$outside -max $outside_max $refit_inputs
set_input_delay  {*}$outside -min $outside_min $refit_inputs
set_output_delay {*}$outside -max $outside_max $refit_outputs
set_output_delay {*}$outside -min $outside_min $refit_outputs

# Scan
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max $outside_max $scan_inputs
set_input_delay  {*}$outside -min $outside_min $scan_inputs
set_output_delay {*}$outside -max $outside_max $scan_outputs
set_output_delay {*}$outside -min $outside_min $scan_outputs
