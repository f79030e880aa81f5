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
