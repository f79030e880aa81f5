# =============================================================================
# ceq_top_func.sdc
# Top-level constraints in functional mode
# =============================================================================

# Times in ps, capacitances in fF

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set core_period   943
set fabric_period 2000

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Functional mode runs with the reset synchronizers in the path
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# -----------------------------------------------------------------------------
# FFT inputs, west
# -----------------------------------------------------------------------------

set fft_ports [get_ports {fft*_data* fft*_valid}]
set_input_delay {*}$core_outside -max 380 $fft_ports
set_input_delay {*}$core_outside -min 0 $fft_ports

# -----------------------------------------------------------------------------
# LDPC outputs, east
# -----------------------------------------------------------------------------

set ldpc_ports [get_ports {ldpc*_data* ldpc*_valid}]
set_output_delay {*}$core_outside -max 420 $ldpc_ports
set_output_delay {*}$core_outside -min 0 $ldpc_ports

# -----------------------------------------------------------------------------
# MAC, north
# -----------------------------------------------------------------------------

set mac_inputs  [get_ports {mac_in_tdata* mac_in_tkeep* mac_in_tlast mac_in_tvalid mac_out_tready}]
set mac_outputs [get_ports {mac_out_tdata* mac_out_tkeep* mac_out_tlast mac_out_tvalid mac_in_tready}]
set_input_delay {*}$fabric_outside -max 1000 $mac_inputs
set_input_delay {*}$fabric_outside -min 0 $mac_inputs
set_output_delay {*}$fabric_outside -max 1000 $mac_outputs
set_output_delay {*}$fabric_outside -min 0 $mac_outputs

# -----------------------------------------------------------------------------
# Scan ports, south
# -----------------------------------------------------------------------------

# Scan ports carry nothing in functional mode but keep the budgets of the
# core's die-edge ports. Chains 38 and 39 run on the fabric clock.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set fabric_scan_in  [get_ports {scan_in[38] scan_in[39]}]
set fabric_scan_out [get_ports {scan_out[38] scan_out[39]}]

set_input_delay {*}$core_outside -max 380 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 420 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_outside -max 380 $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max 420 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

# -----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# -----------------------------------------------------------------------------

# The reset pins are asynchronous and reach only their synchronizers. Their
# delay is bounded to one core cycle, and hold against a clock has no meaning.
set reset_ports [get_ports {core_rst_n fabric_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The clocks are asynchronous. Gray pointers, reset states and FIFO words
# cross only into synchronizers or under their control, so every crossing is
# bounded to one core cycle and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
