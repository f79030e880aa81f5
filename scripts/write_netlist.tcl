# =============================================================================
# write_netlist.tcl
# Netlist and estimated parasitics of one level's database
# =============================================================================

source flow/lib/kit.tcl

set lefs [kit_lefs]
if {[info exists ::env(ABSTRACT_LEFS)]} {
    lappend lefs {*}$::env(ABSTRACT_LEFS)
}
foreach lef $lefs {
    read_lef $lef
}
read_db $::env(DATABASE)

file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)

# -----------------------------------------------------------------------------
# Estimated parasitics
# -----------------------------------------------------------------------------

# Before routing, the placement estimate stands in for extraction, with the
# flow's own wire settings
if {[info exists ::env(ESTIMATED_SPEF)] && $::env(ESTIMATED_SPEF) ne ""} {
    source $kit_dir/liberty_suppressions.tcl
    foreach lib [concat [kit_cell_liberty SS] [kit_macro_liberty]] {
        read_liberty $lib
    }
    if {[info exists ::env(ABSTRACT_LIBS)]} {
        foreach lib $::env(ABSTRACT_LIBS) {
            read_liberty $lib
        }
    }
    source $kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $::env(ESTIMATED_SPEF)
}
