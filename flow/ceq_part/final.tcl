# =============================================================================
# final.tcl
# Partition swaps, filler and views
# =============================================================================

source flow/lib/session.tcl
source flow/ceq_part/setup.tcl

open_stage route
set ::clock_tree_built 1
read_constraints constraints/ceq_part_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use_scan
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# -----------------------------------------------------------------------------
# Routed repair
# -----------------------------------------------------------------------------

source $out/eco_swaps.tcl

# -----------------------------------------------------------------------------
# Filler and views
# -----------------------------------------------------------------------------

fill_rows
check_supplies
check_placement -verbose
write_views
report_stage final
report_clock_skew > $out/final_skew.rpt
