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

# Drivers of macro inputs are sized for their wires before repair. ABC maps
# many of them as weak-drive gates, and repair would then hang chains of
# repeaters on the bank inputs up the pin channels, whose vertical tracks
# the bank pins already fill (GRT-0116 in run R17, with 866 repeaters on
# bank inputs against 313 on run R16).
set macros {}
foreach master $kit_macros {
    lappend macros {*}[get_cells -quiet -filter "ref_name == $master"]
}
set sized 0
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set before [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]
    rsz::resize_to_target_slew $driver
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name] ne $before} {
        incr sized
    }
}
puts "$sized drivers of macro inputs sized up"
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
