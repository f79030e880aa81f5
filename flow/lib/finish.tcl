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

# Setup repair on extracted parasitics by threshold voltage alone. The
# flavors of a cell share its footprint and pins, so the routing stands as
# it is. An ECO that moved cells and routed their nets again stopped in the
# detailed router (checkConnectivity break, then a crash) on the first
# routed partition.
proc repair_routed {setup_margin_ps} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master_before([$inst getName]) [[$inst getMaster] getName]
    }
    # Registers keep their flavor, because a faster clock-to-output broke
    # hold on the scan path to the next flop of the chain
    set registers [all_registers -cells]
    set_dont_touch $registers

    # The resizer keeps its net estimates in the incremental global router,
    # and without it crashes on the first move (signal 11)
    set hold_before [sta::worst_slack -min]
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin_ps -sequence "vt_swap"
    global_route -end_incremental
    unset_dont_touch $registers

    set swapped {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists master_before($name)]} {
            error "routed repair added $name, which has no routing"
        }
        if {$master_before($name) ne [[$inst getMaster] getName]} {
            lappend swapped $inst
        }
    }
    puts "routed repair: [llength $swapped] cells swapped to another threshold voltage"

    # A faster cell can also shorten a hold path through it. Where the swaps
    # make hold miss, they are all taken back and the setup miss stands.
    set hold_after [sta::worst_slack -min]
    if {$hold_after < 0 && $hold_after < $hold_before} {
        foreach inst $swapped {
            $inst swapMaster [[ord::get_db] findMaster $master_before([$inst getName])]
        }
        puts [format "routed repair taken back: hold %.1f ps after it, %.1f ps before" $hold_after $hold_before]
    }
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
