# =============================================================================
# place.tcl
# Top-level placement of the spine and channel logic
# =============================================================================

source flow/lib/session.tcl
source flow/ceq_top/setup.tcl

open_stage floorplan ceq_part
read_constraints constraints/ceq_top_func.sdc
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

global_placement -density $place_density -routability_driven
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies bumps
check_macros

save_stage place
estimate_parasitics -placement
report_stage place
