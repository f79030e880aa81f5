# =============================================================================
# groute.tcl
# Partition global route and timing repair on its parasitics
# =============================================================================

source flow/lib/session.tcl
source flow/ceq_part/setup.tcl

open_stage clock
set ::clock_tree_built 1
read_constraints constraints/ceq_part_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use_scan
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# A repair buffer that lands in the die margin beside a macro is moved to the
# edge of the core, on top of that macro, and the router then stops on its
# net (GRT-0183, heap underflow in 3D maze routing). So nets that global
# routing takes through such a margin are held during repair. They are the
# pin nets of the band and a few detours around the outer banks.
proc hold_edge_nets {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set gap   [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 2}]
    set zones {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] - [$core xMin] < $gap} {
            lappend zones [list [$die xMin] [$box yMin] [$core xMin] [$box yMax]]
        }
        if {[$core xMax] - [$box xMax] < $gap} {
            lappend zones [list [$core xMax] [$box yMin] [$die xMax] [$box yMax]]
        }
        if {[$box yMin] - [$core yMin] < $gap} {
            lappend zones [list [$box xMin] [$die yMin] [$box xMax] [$core yMin]]
        }
        if {[$core yMax] - [$box yMax] < $gap} {
            lappend zones [list [$box xMin] [$core yMax] [$box xMax] [$die yMax]]
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            foreach zone $zones {
                lassign $zone x0 y0 x1 y1
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    lappend held $net
                    break
                }
            }
            if {[lindex $held end] eq $net} {
                break
            }
        }
    }
    foreach net $held {
        $net setDoNotTouch 1
    }
    puts "[llength $held] nets through the die margin beside a macro held during repair"
    return $held
}

proc release_nets {nets} {
    foreach net $nets {
        $net setDoNotTouch 0
    }
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every input reaches logic through a buffer. Most have one from the hold
# repair of the clock stage, and an input without a hold miss gets none
# there, so the rest get one here, beside their load. The buffers go in
# before global routing and stay unlegalized until the legalization after
# repair, because insert_buffer stops in the detailed placer (signal 8) once
# the parasitics come from global routes.
set port_buffers {}
foreach port [all_inputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} {
        continue
    }
    set logic {}
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            lappend port_buffers $cell
        } else {
            lappend logic $pin
        }
    }
    if {[llength $logic]} {
        set load [[sta::sta_to_db_inst [get_cells -of_objects [lindex $logic 0]]] getLocation]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $port_buffer_cell -load_pins $logic -buffer_name port_buffer \
            -location [lmap coordinate $load {expr {double($coordinate) / $dbu}}]
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $logic 0]] \
            -filter "direction == output"]]
        lappend port_buffers $buffer
        puts "[get_full_name $buffer] added on [get_full_name $port]"
    }
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# The platform's derating of every routing layer, less on M4 and M5. A bank
# pin leaves its gcell, half over the macro, on an M4 stub or an M5 drop
# beside the pin column, and with the full derating two such gcells kept one
# overflow each after 50 iterations (GRT-0116, run R17). M4 and M5 are a
# quarter used and less.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_global_routing_layer_adjustment M4-M5 0.10
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/groute_congestion.rpt -verbose

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage groute_before

# The repaired block is routed again in full, because the incremental router
# stopped on a repair buffer's net (GRT-0183, heap underflow in 3D maze
# routing). The port buffers are held through setup repair, whose unbuffer
# move may take out any buffer that does not stand between two ports.
set edge_nets [hold_edge_nets]
repair_design
set_dont_touch $port_buffers
repair_timing -setup -setup_margin $setup_margin_ps -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
unset_dont_touch $port_buffers
repair_timing -hold -hold_margin $groute_hold_margin_ps
release_nets $edge_nets
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $out/groute_repair_congestion.rpt

# -----------------------------------------------------------------------------
# Slew repair on the final routes
# -----------------------------------------------------------------------------

# The full route above moves wires after repair_design, and the routed repair
# only swaps Vt, so slew is repaired again here on the routes that detailed
# routing follows. Extraction read slews up to 28% above this estimate on run
# R3, hence the margin. The hold repair takes back what the new buffers cost.
estimate_parasitics -global_routing
set edge_nets [hold_edge_nets]
repair_design -slew_margin $final_slew_margin_pct
repair_timing -hold -hold_margin $groute_hold_margin_ps
release_nets $edge_nets

# A held net gets no buffer, so one whose slew is still above the repair's
# target has its driver sized up instead
set slew_target [expr {(100 - $final_slew_margin_pct) / 100.0 * [rsz::default_max_slew] * 1e12}]
foreach net $edge_nets {
    set pins [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]]
    set worst 0.0
    set driver {}
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        }
    }
    if {$driver ne {} && $worst > $slew_target} {
        set before [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]
        rsz::resize_to_target_slew $driver
        puts [format "%s: %s to %s, slew %.0f ps" [get_full_name $driver] $before \
            [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name] $worst]
    }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/groute_slew_congestion.rpt
check_placement -verbose

global_connect
check_supplies

save_stage groute
estimate_parasitics -global_routing
report_stage groute
