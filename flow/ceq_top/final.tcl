# =============================================================================
# final.tcl
# Top swaps, filler and views
# =============================================================================

source flow/lib/session.tcl
source flow/ceq_top/setup.tcl

open_stage route ceq_part
set ::clock_tree_built 1
read_constraints constraints/ceq_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use_scan
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# -----------------------------------------------------------------------------
# Routed repair
# -----------------------------------------------------------------------------

source $out/eco_swaps.tcl

# -----------------------------------------------------------------------------
# Hold buffers on the routed block
# -----------------------------------------------------------------------------

# Hold read 35 ps (slow) and 21 ps (fast) worse on the extracted routes of
# T5 than on the global routes it was repaired on, and the flavor swaps of
# the routed repair cannot lengthen a path by that much. The misses left
# are mended by hold buffers on the extracted parasitics of the routed
# block: the buffers' nets lose their wires and are routed again by the
# incremental global router and the detailed router. No filler stands yet.
proc unroute_net {net touched_name} {
    upvar $touched_name touched
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]]} {
        return
    }
    dict set touched [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# The ECO is off. On T5's routed database it added 100 buffers, and the
# detailed router then routed the whole block again: 24,454 markers after
# its first pass, as many as the first route's 20,850, so the ECO costs a
# full detailed route (about 50 minutes at 8 threads) and the DRT-1231
# retries on top. Run T6 was routed without it.
set eco_hold_buffers 0
read_spef -corner slow $out/route.spef
read_spef -corner fast $out/route.spef
set hold_before [sta::worst_slack -min]
puts [format "hold before the buffer ECO: %.1f ps" $hold_before]
if {$eco_hold_buffers && $hold_before < $eco_hold_margin_ps} {
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] 1
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 5
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
        }
    }
    # Only the new buffers move in legalization
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # The buffers' nets lose their wires, and so do the nets of the cells
    # beside each buffer: on T5 the router stopped on a neighbouring flop's
    # pin that had lost its access point (DRT-1231).
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {round(1.0 * $dbu)}]
    set windows {}
    foreach inst $added {
        set box [$inst getBBox]
        lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                              [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set nearby $added
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                lappend nearby $inst
                break
            }
        }
    }
    set touched {}
    foreach inst $nearby {
        foreach iterm [$inst getITerms] {
            unroute_net [$iterm getNet] touched
        }
    }
    puts "hold buffer ECO: [llength $added] buffers, [dict size $touched] nets routed again"
    global_route -end_incremental

    # Should the router still find a pin without an access point, that
    # pin's net loses its wire too and the router runs again
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $out/final_eco_drc.rpt -droute_end_iter 12 -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {$attempt >= 3 || $pins eq ""} {
            error "detailed route of the hold buffer ECO: $message"
        }
        foreach {match name} $pins {
            set slash [string last / $name]
            set inst_name [string range $name 0 [expr {$slash - 1}]]
            set inst [[ord::get_db_block] findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "DRT-1231 names $name, which the database does not hold"
            }
            set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            puts "pin $name without access: its net is routed again"
            unroute_net [$iterm getNet] touched
        }
        global_route -start_incremental
        global_route -end_incremental
    }
}

# -----------------------------------------------------------------------------
# Filler and views
# -----------------------------------------------------------------------------

fill_rows
check_supplies bumps
check_placement -verbose
write_views
report_stage final
report_clock_skew > $out/final_skew.rpt
