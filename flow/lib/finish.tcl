# =============================================================================
# finish.tcl
# Detailed route, routed repair, filler and hand-off views
# =============================================================================

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

proc route_block {} {
    if {![grt::have_routes]} {
        error "groute.odb holds no global routes"
    }
    detailed_route -output_drc $::out/route_drc.rpt -droute_end_iter 64 -verbose 1

    # ASAP7 has no antenna rules, so this only confirms it
    check_antennas -report_file $::out/route_antennas.rpt
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves both corners
proc extract_block {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# -----------------------------------------------------------------------------
# Repair on the routed block
# -----------------------------------------------------------------------------

# Setup and hold repair on extracted parasitics. Cells that repair did not
# touch are locked while the new and resized ones are legalized, and the
# nets of those cells are routed again.
proc repair_routed {setup_margin_ps hold_margin_ps} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master_before([$inst getName]) [[$inst getMaster] getName]
    }

    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin_ps -sequence "sizeup,swap,vt_swap,buffer"
    repair_timing -hold -hold_margin $hold_margin_ps

    set locked {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "routed repair: [llength $changed] new or resized cells, [dict size $nets] nets routed again"

    detailed_route -output_drc $::out/eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# -----------------------------------------------------------------------------
# Filler and views
# -----------------------------------------------------------------------------

# Each Vt's gaps take that Vt's filler. No decap is added after routing,
# because its metal can break spacing to the wires.
proc fill_rows {} {
    set fillers {}
    foreach vt $::kit_vts {
        lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $fillers
    global_connect
}

# The database and DEF are written before extraction, which drops the
# router's patches
proc write_views {} {
    save_stage final
    write_def $::out/final.def
    write_verilog $::out/final.v
    write_verilog -include_pwr_gnd $::out/final_pg.v
    extract_block $::out/final.spef
}
