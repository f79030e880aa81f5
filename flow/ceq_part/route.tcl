# =============================================================================
# route.tcl
# Partition detailed route, filler and final views
# =============================================================================

source flow/lib/session.tcl
source flow/ceq_part/setup.tcl

open_stage groute
set ::clock_tree_built 1
read_constraints constraints/ceq_part_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

if {![grt::have_routes]} {
    error "groute.odb holds no global routes"
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1

# ASAP7 has no antenna rules, so this only confirms it
check_antennas -report_file $out/route_antennas.rpt

# The routed database is kept before filler, since routing takes most of
# the stage's hour
save_stage route

# -----------------------------------------------------------------------------
# Filler
# -----------------------------------------------------------------------------

# Each Vt's gaps take that Vt's filler. No decap is added after routing,
# because its metal can break spacing to the wires.
set fillers {}
foreach vt $kit_vts {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_supplies
check_placement -verbose

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage final
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/final.spef

# Timing on extracted parasitics at both corners
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef
report_stage final
report_clock_skew > $out/final_skew.rpt
