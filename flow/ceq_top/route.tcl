# =============================================================================
# route.tcl
# Top detailed route
# =============================================================================

source flow/lib/session.tcl
source flow/ceq_top/setup.tcl

open_stage groute ceq_part
set ::clock_tree_built 1
read_constraints constraints/ceq_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# On T3 the router was left with about 750 markers after its fifth
# pass, 720 of them eolKeepOut on M6 beside the partitions' M6 pin wires,
# which the view shows as obstructions of no net, and each further pass
# took 3.4 minutes without removing any. The top therefore stops after
# eight passes and leaves the rest to the sign-off's DRC.
if {![grt::have_routes]} {
    error "groute.odb holds no global routes"
}
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 12 -verbose 1
check_antennas -report_file $out/route_antennas.rpt
save_stage route
