# =============================================================================
# groute.tcl
# Top global route and timing repair on its parasitics
# =============================================================================

source flow/lib/session.tcl
source flow/ceq_top/setup.tcl

open_stage clock ceq_part
set ::clock_tree_built 1
read_constraints constraints/ceq_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use_scan
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# The platform's derating of every routing layer. Over the partitions only
# the M6 band of their view and M7 are free. The global router closes the
# top layer of its range over a block that obstructs the layer below, which
# left M7 without capacity over the partitions (7,878 of overflow). Its range
# therefore reaches M8 at zero capacity, so that M7 stays open and M8 takes
# no signal, and the detailed router keeps to M7.
set_routing_layers -signal $min_routing_layer-M8 -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_global_routing_layer_adjustment M8 1.0

# On T4 the first route ended 50 iterations with 47 cells over capacity, 40
# of them on M6 at the band ends beside the central channel, where the MAC
# wires and the fabric clock pass the retiming flops. M6 there carries only
# the band's power straps, which the router counts by itself, so M6 is
# derated by 10%. A few cells left over go to the detailed router.
set_global_routing_layer_adjustment M6 0.10
pin_access
global_route -congestion_iterations 40 -congestion_report_file $out/groute_congestion.rpt -verbose \
    -allow_congestion

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage groute_before

# The repaired block is routed again in full, as the partition is. On T3
# this second route left one net over five routing cells inside a
# partition's edge, where the view has no track, and stopped the stage
# after an hour. A few such cells are left to the detailed router, which
# sees the partition's real shapes, and their count is printed here.
# The test mode net is repaired as in placement, with its case lifted
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin_ps -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin [expr {$hold_margin_ps}]
detailed_placement
file delete -force $out/groute_repair_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $out/groute_repair_congestion.rpt -verbose \
    -allow_congestion

# The router writes its report only when it leaves cells over capacity
set overflow 0
if {[file exists $out/groute_repair_congestion.rpt]} {
    set report [open $out/groute_repair_congestion.rpt]
    set overflow [regexp -all {overflow:} [read $report]]
    close $report
}
puts "routing cells over capacity after repair: $overflow"

# -----------------------------------------------------------------------------
# Repair on the final routes
# -----------------------------------------------------------------------------

# Repair made on the first route's parasitics did not survive the second
# full route on T3 (-151 ps became -1,255 ps, and 231 pins broke the slew
# limit after extraction), so the block is repaired once more on the routes
# that detailed routing follows, and the changed nets are routed
# incrementally. Should the incremental router stop, the block is routed
# again in full. On a block that the second route left with cells over
# capacity, the repair's incremental routes stop with GRT-0232 (T24a, one
# cell at u_part1's LDPC pins), so such a block is repaired without them
# and routed in full afterwards.
set final_slew_margin_pct 20
estimate_parasitics -global_routing
report_stage groute_rerouted
set incremental [expr {$overflow == 0}]
if {$incremental} {
    global_route -start_incremental
} else {
    puts "final repair without incremental routes, $overflow cells over capacity"
}
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $final_slew_margin_pct
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin_ps -sequence "sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 50
detailed_placement
if {!$incremental || [catch {global_route -end_incremental -congestion_report_file $out/groute_final_congestion.rpt} message]} {
    if {$incremental} {
        puts "incremental route stopped: $message"
    }
    global_route -congestion_iterations 50 -congestion_report_file $out/groute_final_congestion.rpt \
        -allow_congestion
}
check_placement -verbose

global_connect
check_supplies bumps

save_stage groute
estimate_parasitics -global_routing
report_stage groute
report_clock_skew > $out/groute_skew.rpt
