# =============================================================================
# eco.tcl
# Partition ECO round on the routed database
# =============================================================================

source flow/lib/session.tcl
source flow/ceq_part/setup.tcl

# The change itself is a script of database edits, named by ECO_SCRIPT
open_stage final
set ::clock_tree_built 1
read_constraints constraints/ceq_part_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach corner {slow fast} {
    read_spef -corner $corner build/signoff/ceq_part/parasitics/$corner.spef
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# Unchanged cells stay where they are, so only new and resized cells move
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}

remove_fillers
global_route -start_incremental
source $::env(ECO_SCRIPT)
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

detailed_route -output_drc $out/eco_drc.rpt
set fillers {}
foreach vt $kit_vts {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_supplies

save_stage eco
write_verilog $out/eco.v
