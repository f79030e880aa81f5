# =============================================================================
# ceq_part_shift.sdc
# Partition constraints in scan shift mode
# =============================================================================

# Times in ps, capacitances in fF

# -----------------------------------------------------------------------------
# Core clock, driven by the tester
# -----------------------------------------------------------------------------

set core_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# The macros have only a typical view, so they carry twice the cell derate
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Every port has 2.0 ns each way in shift, as the top's ports have
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget  2000

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
