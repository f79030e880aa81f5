# =============================================================================
# place.tcl
# Partition global placement, design repair and legalization
# =============================================================================

source flow/lib/session.tcl
source flow/ceq_part/setup.tcl

open_stage floorplan
read_constraints constraints/ceq_part_func.sdc
check_constrained
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# The target density stays above the cell utilization, or the placer stops
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}
set free_area 0.0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + [$box dx] * [$box dy]}]
}
set density [expr {max($place_density, min(0.95, $cell_area / $free_area + 0.10))}]
puts [format "cell utilization %.1f%%, target density %.2f" [expr {100 * $cell_area / $free_area}] $density]

# Timing repair waits for the clock tree, so the placer spreads for routing only
global_placement -density $density -routability_driven

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_macros

save_stage place
estimate_parasitics -placement
report_stage place
