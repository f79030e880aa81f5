# =============================================================================
# route.tcl
# Partition detailed route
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

route_block
save_stage route
