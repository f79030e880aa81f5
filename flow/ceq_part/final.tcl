# =============================================================================
# final.tcl
# Partition swaps, filler and views
# =============================================================================

source flow/lib/session.tcl
source flow/ceq_part/setup.tcl

open_stage route
set ::clock_tree_built 1
read_constraints constraints/ceq_part_func.sdc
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
# Router markers
# -----------------------------------------------------------------------------

# Markers that detailed routing left (run R7: one M4 short of a net against
# a bank's edge after 64 passes) are routed again: the marked nets and the
# nets of the cells within 3 um of each marker lose their wires, and the
# router runs on the block once more, keeping everything else.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $out/route_drc.rpt]
set text [read $report]
close $report
set marked {}
set windows {}
foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
        {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    foreach source $sources {
        if {[string match net:* $source]} {
            lappend marked [string map {\\ {}} [string range $source 4 end]]
        }
    }
    lappend windows [lmap value [list [expr {$x0 - 3}] [expr {$y0 - 3}] [expr {$x1 + 3}] [expr {$y1 + 3}]] {
        expr {round($value * $dbu)}
    }]
}
if {[regexp -all {violation type} $text] != [llength $windows]} {
    error "route_drc.rpt: [regexp -all {violation type} $text] markers, [llength $windows] read"
}
if {$windows ne {}} {
    set nets {}
    foreach name $marked {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "route_drc.rpt names net $name, which the database does not hold"
        }
        if {[$net getSigType] eq "SIGNAL"} {
            dict set nets $name $net
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                        dict set nets [$net getName] $net
                    }
                }
                break
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "router markers: [llength $windows], [dict size $nets] nets routed again"

    # The router stopped on R7 at a pin that had lost its access point
    # (DRT-1231) on a net that was not touched (reroute_block)
    set left [reroute_block $out/final_drc.rpt 20 4]
    puts "router markers after the second route: $left"
}

# -----------------------------------------------------------------------------
# Filler and views
# -----------------------------------------------------------------------------

fill_rows
check_supplies
check_placement -verbose
write_views
report_stage final
report_clock_skew > $out/final_skew.rpt
