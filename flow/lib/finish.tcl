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

# A second detailed route on a routed block, after some nets lost their
# wires. The router can stop on a pin without an access point (DRT-1231) on
# a net that was not touched (partition R7, top T5); that pin's net loses its
# wire too and the router runs again, up to the given number of attempts.
# With global set, the incremental global router routes the unrouted nets
# again before each further attempt. Returns the number of markers left.
proc reroute_block {drc_report iterations attempts {global 0}} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
        if {$attempt >= $attempts || $pins eq ""} {
            error "detailed route after [expr {$attempt - 1}] retries: $message"
        }
        if {$global} {
            global_route -start_incremental
        }
        foreach {match name} $pins {
            set slash [string last / $name]
            set inst_name [string range $name 0 [expr {$slash - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "DRT-1231 names $name, which the database does not hold"
            }
            set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
            puts "pin $name without access: its net is routed again"
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        if {$global} {
            global_route -end_incremental
        }
    }
    set channel [open $drc_report]
    set left [regexp -all {violation type} [read $channel]]
    close $channel
    return $left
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
# flavors of a cell share its footprint, pins and wires, so the routing
# stands as it is. The resizer's own swaps were no use here: without the
# incremental global router it crashed (signal 11), and with it the router
# dropped the wires of every net it touched. An ECO that moved cells and
# routed their nets again crashed in the detailed router. So the cells of
# the worst path are swapped to SLVT, one path at a time, and registers
# keep their flavor, because a faster clock-to-output broke hold on the
# scan path to the next flop of the chain.
proc repair_routed {setup_margin_ps hold_margin_ps swap_file} {
    set hold_before [sta::worst_slack -min]
    set swapped {}
    set seen {}
    for {set round 0} {$round < 500} {incr round} {
        set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
        if {$path eq "" || [get_property $path slack] >= $setup_margin_ps} {
            break
        }
        set count [llength $swapped]
        foreach point [get_property $path points] {
            if {[catch {sta::sta_to_db_inst [[get_property $point pin] instance]} cell] || $cell eq "NULL"} {
                continue
            }
            if {[dict exists $seen [$cell getName]]} {
                continue
            }
            dict set seen [$cell getName] 1
            set master [[$cell getMaster] getName]
            if {[regexp {^(SDF|DFF|ICG)} $master] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
                continue
            }
            set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            if {$fast ne "NULL"} {
                $cell swapMaster $fast
                lappend swapped [list $cell $master]
            }
        }
        if {[llength $swapped] == $count} {
            break
        }
    }
    puts [format "routed repair: %d cells swapped to SLVT, setup %.1f ps" \
        [llength $swapped] [sta::worst_slack -max]]

    # A faster cell can also shorten a hold path through it. Where the swaps
    # make hold miss, they are all taken back and the setup miss stands.
    set hold_after [sta::worst_slack -min]
    if {$hold_after < 0 && $hold_after < $hold_before} {
        puts [format "routed repair taken back: hold %.1f ps after it, %.1f ps before" $hold_after $hold_before]
        foreach entry $swapped {
            lassign $entry cell master
            $cell swapMaster [[ord::get_db] findMaster $master]
        }
        set swapped {}
    }

    # Hold misses are mended the same way, by slower flavors (SLVT to LVT,
    # LVT to RVT) on the data path, its registers included, since a scan hop
    # has no other cell. A swap stands only where worst hold gets no worse
    # and setup stays at or above the lower of the margin and its figure
    # before the swap.
    set swapped [concat $swapped [repair_routed_hold $setup_margin_ps $hold_margin_ps]]

    # The swaps are applied to the routed database in a session of its own,
    # since extraction has dropped the router's patches from this one
    set channel [open $swap_file w]
    foreach entry $swapped {
        lassign $entry cell master
        puts $channel [list swap_cell [$cell getName] [[$cell getMaster] getName]]
    }
    close $channel
}

# A cell of a clock tree stays as it is
proc drives_clock {cell} {
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc repair_routed_hold {setup_margin_ps hold_margin_ps} {
    set slower {SL L L R}
    set swapped {}
    set tried {}
    for {set round 0} {$round < 50} {incr round} {
        set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200 -endpoint_path_count 1 \
                       -slack_max [expr {$hold_margin_ps - 1e-3}]]
        if {$paths eq ""} {
            break
        }
        # The cells are read off the paths first, since timing again after
        # a swap frees the path objects
        set cells {}
        foreach path $paths {
            foreach point [get_property $path points] {
                if {![catch {sta::sta_to_db_inst [[get_property $point pin] instance]} cell] && $cell ne "NULL"} {
                    lappend cells $cell
                }
            }
        }
        set count [llength $swapped]
        foreach cell [lsort -unique $cells] {
            if {[dict exists $tried [$cell getName]] || [drives_clock $cell]} {
                continue
            }
            dict set tried [$cell getName] 1
            set master [[$cell getMaster] getName]
            if {[regexp {^ICG} $master] || ![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
                continue
            }
            set slow [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $slower $vt]]
            if {$slow eq "NULL"} {
                continue
            }
            set setup_before [sta::worst_slack -max]
            set hold_before [sta::worst_slack -min]
            $cell swapMaster $slow
            if {[sta::worst_slack -max] < min($setup_before, $setup_margin_ps) || [sta::worst_slack -min] < $hold_before} {
                $cell swapMaster [[ord::get_db] findMaster $master]
            } else {
                lappend swapped [list $cell $master]
                dict unset tried [$cell getName]
            }
        }
        if {[llength $swapped] == $count} {
            break
        }
    }
    puts [format "routed hold repair: %d swaps to slower flavors, hold %.1f ps, setup %.1f ps" \
        [llength $swapped] [sta::worst_slack -min] [sta::worst_slack -max]]
    return $swapped
}

proc swap_cell {name master} {
    set cell [[ord::get_db_block] findInst $name]
    if {$cell eq "NULL"} {
        error "routed repair names $name, which the database does not hold"
    }
    $cell swapMaster [[ord::get_db] findMaster $master]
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

# The DEF is written from the saved database in a session of its own
proc write_views {} {
    save_stage final
    write_verilog $::out/final.v
    write_verilog -include_pwr_gnd $::out/final_pg.v
    extract_block $::out/final.spef
}
