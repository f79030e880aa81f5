# =============================================================================
# checks.tcl
# Stage checks that stop the flow
# =============================================================================

# Every endpoint timed, every register clocked, every port budgeted
proc check_constrained {} {
    sta::with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
            -no_output_delay -loops -generated_clocks -multiple_clock
    }
    if {[string trim $report] ne ""} {
        puts $report
        error "constraints leave paths untimed"
    }
}

# Macros placed, fixed, inside the core, on the grid and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_corners} $boxes {
            lassign $other_corners ax ay bx by
            if {[$box xMin] < $bx && $ax < [$box xMax] && [$box yMin] < $by && $ay < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $corners
    }
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
}

# Every supply pin of every instance on a supply net, and each supply net in
# one piece. A level fed from bumps has no pins of its own.
proc check_supplies {{pins required}} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins unconnected, first [lrange $faults 0 9]"
    }
    set options [expr {$pins eq "required" ? {} : "-dont_require_terminals"}]
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$options
    }
}
