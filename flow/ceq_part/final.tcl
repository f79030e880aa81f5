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
# a bank's edge after 64 passes) are routed again: the marked nets, the nets
# of the cells within 3 um of each marker and those of the macro pins there
# lose their wires, and the router runs on the block once more, keeping
# everything else.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Free row sites for a cell nearest a pin, in the rows within 3 um of it
proc free_spot {inst pin} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set reach [expr {3 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best {}
    set best_distance {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] < $pin_y - $reach || [$box yMin] > $pin_y + $reach} continue
        set taken {}
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
            if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
            lappend taken [list [$other_box xMin] [$other_box xMax]]
        }
        set site [[$row getSite] getWidth]
        for {set x [$box xMin]} {$x + $width <= [$box xMax]} {incr x $site} {
            set free 1
            foreach span $taken {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            set distance [expr {abs($x + $width / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
            if {$best eq {} || $distance < $best_distance} {
                set best [list $x [$box yMin] [$row getOrient]]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Standard cells that touch a box, and whether row sites are free of cells
proc cells_in_box {x0 y0 x1 y1} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend cells $inst
        }
    }
    return $cells
}

proc sites_free {x0 x1 y0 y1} {
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 0
        }
    }
    return 1
}

proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
            return $row
        }
    }
    error "no row starts at y = $y under x = $x"
}

set report [open $out/route_drc.rpt]
set text [read $report]
close $report
set marked {}
set windows {}
set m1_markers {}
foreach {match sources x0 y0 x1 y1 layer} [regexp -all -inline \
        {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    foreach source $sources {
        if {[string match net:* $source]} {
            lappend marked [string map {\\ {}} [string range $source 4 end]]
        }
    }
    if {$layer eq "M1"} {
        lappend m1_markers [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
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
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            # A macro's pins inside a window, so that the router can lay
            # out their access again
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach window $windows {
                    lassign $window x0 y0 x1 y1
                    set pin [$iterm getBBox]
                    if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} {
                        dict set nets [$net getName] $net
                        break
                    }
                }
            }
            continue
        }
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
    # A buffer that drives a marked net into a macro pin moves to the free
    # sites nearest that pin, so that its wire to the pin is short (run R12:
    # a repeater 23 um below a bank 7 pin reached it over the bank on M5 and
    # shorted the bank's M4 rails in every route)
    foreach name [lsort -unique $marked] {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set buffer [$driver getInst]
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} continue
            set spot [free_spot $buffer [$iterm getBBox]]
            if {$spot eq {}} {
                puts "no free sites near [[$iterm getInst] getName]/[[$iterm getMTerm] getName] for [$buffer getName]"
                break
            }
            lassign $spot x y orient
            puts "[$buffer getName] moved from [$buffer getLocation] to $x $y beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            $buffer setLocation $x $y
            $buffer setOrient $orient
            foreach buffer_iterm [$buffer getITerms] {
                set buffer_net [$buffer_iterm getNet]
                if {$buffer_net ne "NULL" && [$buffer_net getSigType] eq "SIGNAL"} {
                    dict set nets [$buffer_net getName] $buffer_net
                }
            }
            break
        }
    }

    # Two abutted cells with an M1 marker on their common edge are set one
    # site apart, the right one to the right where a site is free there,
    # else the left one to the left (run R18: the router's wire to a NAND5xp2
    # Y pin stood 17 nm from the M1 of the MAJIxp5 beside it, through both
    # routes). Their nets are in the marker's window already.
    foreach marker $m1_markers {
        lassign $marker x0 y0 x1 y1
        set pair {}
        foreach left [cells_in_box $x0 $y0 $x1 $y1] {
            foreach right [cells_in_box $x0 $y0 $x1 $y1] {
                set left_box [$left getBBox]
                set right_box [$right getBBox]
                if {[$left_box xMax] == [$right_box xMin] && [$left_box yMin] == [$right_box yMin]} {
                    set pair [list $left $right]
                }
            }
        }
        if {$pair eq {}} {
            puts [format "M1 marker at (%.3f, %.3f) lies on no common edge of two cells" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
            continue
        }
        lassign $pair left right
        set left_box [$left getBBox]
        set right_box [$right getBBox]
        set row [row_at [$right_box xMin] [$right_box yMin]]
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        if {[$right_box xMax] + $site <= [$row_box xMax] && [sites_free [$right_box xMax] [expr {[$right_box xMax] + $site}] [$right_box yMin] [$right_box yMax]]} {
            set moved $right
            set step $site
        } elseif {[$left_box xMin] - $site >= [$row_box xMin] && [sites_free [expr {[$left_box xMin] - $site}] [$left_box xMin] [$left_box yMin] [$left_box yMax]]} {
            set moved $left
            set step [expr {-$site}]
        } else {
            puts "no free site beside [$left getName] and [$right getName]"
            continue
        }
        set box [$moved getBBox]
        puts [format "%s moved by %.3f um from (%.3f, %.3f), apart from %s" [$moved getName] [expr {double($step) / $dbu}] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [[expr {$moved eq $left ? $right : $left}] getName]]
        $moved setLocation [expr {[$box xMin] + $step}] [$box yMin]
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
