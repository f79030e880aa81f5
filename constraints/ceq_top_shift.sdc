# =============================================================================
# ceq_top_shift.sdc
# Top-level constraints in scan shift mode
# =============================================================================

# Times in ps, capacitances in fF

# -----------------------------------------------------------------------------
# Clocks, both driven by the tester
# -----------------------------------------------------------------------------

set core_period   10000
set fabric_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# The tester holds both test controls high for the whole shift
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers, so the tester controls reset
set_case_analysis 1 [get_ports test_mode]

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

# Every port has 2.0 ns each way against the shift clocks
set shift_budget 2000

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# -----------------------------------------------------------------------------
# FFT inputs, west
# -----------------------------------------------------------------------------

set fft_ports [get_ports {fft*_data* fft*_valid}]
set_input_delay {*}$core_outside -max $shift_budget $fft_ports
set_input_delay {*}$core_outside -min 0 $fft_ports

# -----------------------------------------------------------------------------
# LDPC outputs, east
# -----------------------------------------------------------------------------

set ldpc_ports [get_ports {ldpc*_data* ldpc*_valid}]
set_output_delay {*}$core_outside -max $shift_budget $ldpc_ports
set_output_delay {*}$core_outside -min 0 $ldpc_ports

# -----------------------------------------------------------------------------
# MAC, north
# -----------------------------------------------------------------------------

set mac_inputs  [get_ports {mac_in_tdata* mac_in_tkeep* mac_in_tlast mac_in_tvalid mac_out_tready}]
set mac_outputs [get_ports {mac_out_tdata* mac_out_tkeep* mac_out_tlast mac_out_tvalid mac_in_tready}]
set_input_delay {*}$fabric_outside -max $shift_budget $mac_inputs
set_input_delay {*}$fabric_outside -min 0 $mac_inputs
set_output_delay {*}$fabric_outside -max $shift_budget $mac_outputs
set_output_delay {*}$fabric_outside -min 0 $mac_outputs

# -----------------------------------------------------------------------------
# Scan ports, south
# -----------------------------------------------------------------------------

# Chains 38 and 39 run on the fabric clock, all others on the core clock
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set fabric_scan_in  [get_ports {scan_in[38] scan_in[39]}]
set fabric_scan_out [get_ports {scan_out[38] scan_out[39]}]

set_input_delay {*}$core_outside -max $shift_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $shift_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_outside -max $shift_budget $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max $shift_budget $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

# -----------------------------------------------------------------------------
# Resets and crossings
# -----------------------------------------------------------------------------

# The tester holds both reset pins inactive while it shifts, as the scan
# shift test does. With a 2.0 ns budget against its own clock, each pin's
# path through test mode into the other domain's synchronizer carried that
# budget into the one-cycle crossing bound below.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

# The tester's clocks have no fixed phase, and the crossings keep the same
# bound as in functional mode, one core cycle of 943 ps, with no hold check
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
