# =============================================================================
# abstract.tcl
# Top LEF and one Liberty view per session
# =============================================================================

source flow/lib/session.tcl
source flow/views.tcl
source flow/ceq_top/setup.tcl

set view    $::env(VIEW)
set handoff $::env(HANDOFF)
file mkdir $handoff

# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

# Every layer that the top uses is closed over the whole die, M8 and M9
# included, since nothing may route over the chip
if {$view eq "lef"} {
    foreach lef [kit_lefs] {
        read_lef $lef
    }
    read_lef build/$part_master/abstract/$part_master.lef
    read_db $out/final.odb
    write_abstract_lef -bloat_occupied_layers $handoff/ceq_top.lef
    exit
}

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

# One corner a session, because with several loaded every view takes the
# slow clock-to-output. The partitions time by their own view of the corner.
read_views [list $view] $part_master
read_db $out/final.odb
read_spef $out/final.spef

# The model would count each input's driving cell into its arcs, while the
# chip times its own drivers up to the pins, so the constraints are read
# without set_driving_cell
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints constraints/ceq_top_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ceq_top_$view -cell_name ceq_top \
    $handoff/ceq_top_$view.lib

# Pin limits
view_pin_limits $handoff/ceq_top_$view.lib $view
