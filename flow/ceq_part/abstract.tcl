# =============================================================================
# abstract.tcl
# Partition LEF and one Liberty view per session
# =============================================================================

source flow/lib/session.tcl
source flow/ceq_part/setup.tcl

set view  $::env(VIEW)
file mkdir $out/abstract

if {$view eq "lef"} {
    foreach lef [kit_lefs] {
        read_lef $lef
    }
    read_db $out/place.odb
    write_abstract_lef -bloat_occupied_layers $out/abstract/ceq_part.lef
} else {
    read_views [list $view]
    read_db $out/place.odb
    set_parasitic_estimates
    read_constraints constraints/ceq_part_func.sdc
    # The timing model would count the clock port's driver into every arc,
    # and the top times its own clock tree up to the pin
    set_drive 0 [get_ports core_clk]
    estimate_parasitics -placement
    write_timing_model -library_name ceq_part_$view -cell_name ceq_part \
        $out/abstract/ceq_part_$view.lib
}
