# =============================================================================
# route.tcl
# Partition global and detailed routing, filler and final views
# =============================================================================

source flow/lib/session.tcl
source flow/ceq_part/setup.tcl

open_stage clock
set ::clock_tree_built 1
read_constraints constraints/ceq_part_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# -----------------------------------------------------------------------------
# Global route and repair
# -----------------------------------------------------------------------------

global_route -congestion_iterations 50 -congestion_report_file $out/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin [expr {$hold_margin_ps}]
detailed_placement
global_route -start_incremental
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter 64
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L}
global_connect
check_supplies

save_stage final
write_def $out/final.def
write_verilog $out/final.v
