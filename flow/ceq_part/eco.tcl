# =============================================================================
# eco.tcl
# Partition repair on extracted parasitics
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
# Repair
# -----------------------------------------------------------------------------

# The routed extraction reads worse than the global-route estimate, so the
# last misses are repaired here on the extracted parasitics
extract_block $out/route.spef
report_stage route
repair_routed $eco_setup_margin_ps $eco_hold_margin_ps $out/eco_swaps.tcl
