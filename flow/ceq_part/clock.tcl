# =============================================================================
# clock.tcl
# Partition clock tree and timing repair
# =============================================================================

source flow/lib/session.tcl
source flow/ceq_part/setup.tcl

open_stage scan
read_constraints constraints/ceq_part_func.sdc
# The scan enable stays free in the flow, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use $kit_dont_use_scan
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

# A macro's clock pin hangs alone on its wrapper's clock gate, which the tree
# builder leaves unbuffered, so the gate drives the pin itself. ICGx1 gave
# 385 ps of slew there at SS, over the 320 ps limit.
set macro_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            $inst swapMaster $macro_gate
            puts "[$inst getName] drives [[$iterm getInst] getName]: ICGx4"
            break
        }
    }
}

# The tree grows from the south-centre pin over the logic below the banks,
# with strong buffers on M5 and above
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that it exists
set ::clock_tree_built 1
read_constraints constraints/ceq_part_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin [expr {$hold_margin_ps}]
detailed_placement
check_placement -verbose

global_connect
check_supplies

save_stage clock
estimate_parasitics -placement
report_stage clock
report_clock_skew > $out/clock_skew.rpt
