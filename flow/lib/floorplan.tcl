# =============================================================================
# floorplan.tcl
# Macro queries and placement on the track grid
# =============================================================================

# Instances of one master, in index order of their names
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

proc expect_count {insts count what} {
    if {[llength $insts] != $count} {
        error "found [llength $insts] $what, expected $count"
    }
}

# A length in um on a grid, rounded by floor, ceil or round
proc snap {value grid {mode round}} {
    set bias [dict get {round 0 floor 1e-9 ceil -1e-9} $mode]
    return [expr {[tcl::mathfunc::$mode [expr {$value / $grid + $bias}]] * $grid}]
}

# Lower-left corner at (x, y) um, which the caller has put on the grid. Macro
# origins on a multiple of 0.048 um in y put their M4 pins on track.
proc place_fixed {inst x y orient} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Bus bits in bit order, for pin groups
proc port_bits {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# The x of the layer's vertical track nearest to x, in um
proc nearest_track_x {layer x} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set best {}
    foreach track [$grid getGridX] {
        set track_x [um $track]
        if {$best eq {} || abs($track_x - $x) < abs($best - $x)} {
            set best $track_x
        }
    }
    return $best
}

# The deck forbids an M4 shape whose height is an even multiple of the
# 24 nm minimum width (M4.W.3). pdngen sizes the M4 of a via into a macro's
# 96 nm M4 rail to the rail, and the macros' layouts draw no rail under it,
# so each such via stood alone in the GDS at 96 nm. Its enclosure across
# the rail shrinks by 12 nm, which keeps the cut's 11 nm enclosure and the
# shape inside the rail. Returns the number of vias changed.
proc fix_m4_via_heights {} {
    set changed 0
    foreach via [[ord::get_db_block] getVias] {
        if {![$via hasParams]} continue
        set params [$via getViaParams]
        if {[[$params getBottomLayer] getName] ne "M4"} continue
        set rows   [$params getNumCutRows]
        set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] \
                          + 2 * [$params getYBottomEnclosure]}]
        if {$height % 48 != 0} continue
        set enclosure [expr {[$params getYBottomEnclosure] - 12}]
        if {$enclosure < 11} {
            set enclosure [expr {$enclosure + 24}]
        }
        $params setYBottomEnclosure $enclosure
        $via setViaParams $params
        incr changed
        puts "via [$via getName]: M4 height $height nm, enclosure across the rail now $enclosure nm"
    }
    return $changed
}

# A macro whose pins stand in one column on its edge is reached on the pins'
# layer, or by a via from the layer above onto the pin. A strap of the layer
# above that runs along the column takes the vias away and leaves the pins
# to planar access alone: on run R7 the one state bank with an M5 strap over
# its pin column had the run's only routing short, at one of those pins. The
# proc puts an obstruction of the layer over each macro's pin column, with
# clearance on each side, which pdngen cuts its straps at, and returns the
# obstructions, which release_pin_columns removes once the grid is built so
# that the router may use the layer there. A column reaching within a micron
# of the core's edge is extended to the die's edge, so that no strap stub
# is left beyond it.
proc keep_straps_off_pin_columns {layer_name clearance} {
    set block  [ord::get_db_block]
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set layer  [[ord::get_db_tech] findLayer $layer_name]
    set margin [expr {round($clearance * $dbu)}]
    set core   [$block getCoreArea]
    set die    [$block getDieArea]
    set reach  [expr {round(1.0 * $dbu)}]
    set obstructions {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set x0 {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            if {$x0 eq {}} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            } else {
                set x0 [expr {min($x0, [$box xMin])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y1 [expr {max($y1, [$box yMax])}]
            }
        }
        if {$x0 eq {}} continue
        if {$x1 - $x0 > $reach} {
            error "[$inst getName]: its pins span [expr {($x1 - $x0) / double($dbu)}] um across, not one column"
        }
        set x0 [expr {$x0 - $margin}]
        set x1 [expr {$x1 + $margin}]
        set y0 [expr {$y0 - $margin}]
        set y1 [expr {$y1 + $margin}]
        if {$y0 - [$core yMin] < $reach} { set y0 [$die yMin] }
        if {[$core yMax] - $y1 < $reach} { set y1 [$die yMax] }
        lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        puts [format "pin column of %s: %s obstructed at x %.3f to %.3f um" [$inst getName] $layer_name \
            [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
    }
    return $obstructions
}

proc release_pin_columns {obstructions} {
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
}
