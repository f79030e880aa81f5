# =============================================================================
# abstract.tcl
# Partition LEF and one Liberty view per session
# =============================================================================

source flow/lib/session.tcl
source flow/views.tcl
source flow/ceq_part/setup.tcl

set view  $::env(VIEW)
file mkdir $out/abstract

# -----------------------------------------------------------------------------
# M6 band
# -----------------------------------------------------------------------------

# The bloated abstract closes all of M6, but the top routes its buses over
# the bands that the partition keeps free of M6 metal. Inside a band only a
# power strap would stay an obstruction, and the grid puts none there. At a
# band's west and east ends, where the FFT and LDPC pin nets enter on M6,
# only the partition's own M6 wires are obstructions, so that the top's
# buses can pass across the whole width. A wall over each end closed the
# band to the top's global router.
proc band_shapes {net band} {
    lassign $band band_x0 band_y0 band_x1 band_y1
    set rects {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $rects
    }
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set item     [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $item]} {
            set shape [$item cget -shape]
            set boxes {}
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    continue
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
                        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
            } elseif {[[$shape getTechLayer] getName] eq "M6"} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$y1 > $band_y0 && $y0 < $band_y1 && ($x0 < $band_x0 || $x1 > $band_x1)} {
                    lappend rects [list $x0 [expr {max($y0, $band_y0)}] $x1 [expr {min($y1, $band_y1)}]]
                }
            }
        }
    }
    return $rects
}

proc open_m6_band {lef} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6" && [$obstruction isExceptPGNetsObstruction]} {
            lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$bands eq {}} {
        error "no M6 band obstruction in the partition"
    }
    set bands [lsort -integer -index 1 $bands]

    # M6 between and outside the bands stays closed from one spacing beyond
    # each band edge, where the partition's own nearest wire can begin. Closed
    # from the edge itself, it left the top's wire on a band's outer track
    # too close to it (the lower band's track at 78.096 um).
    set spacing [[[ord::get_db_tech] findLayer M6] getSpacing]
    set rects {}
    set y [$die yMin]
    foreach band $bands {
        lassign $band band_x0 band_y0 band_x1 band_y1
        if {$band_y0 - $spacing > $y} {
            lappend rects [list [$die xMin] $y [$die xMax] [expr {$band_y0 - $spacing}]]
        }
        set y [expr {$band_y1 + $spacing}]
    }
    if {$y < [$die yMax]} {
        lappend rects [list [$die xMin] $y [$die xMax] [$die yMax]]
    }

    set straps 0
    set wires  0
    set port_wires 0
    set ports  [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
                    foreach band $bands {
                        lassign $band band_x0 band_y0 band_x1 band_y1
                        set y0 [expr {max([$box yMin], $band_y0)}]
                        set y1 [expr {min([$box yMax], $band_y1)}]
                        if {$y0 < $y1} {
                            lappend rects [list [$box xMin] $y0 [$box xMax] $y1]
                            incr straps
                        }
                    }
                }
            }
        } else {
            # Only the upper band holds pins, so only its end wires can be
            # part of a pin's port
            set shapes [band_shapes $net [lindex $bands end]]
            set bterms [$net getBTerms]
            if {[llength $bterms] == 1 && [llength $shapes]} {
                dict set ports [[lindex $bterms 0] getName] $shapes
                incr port_wires [llength $shapes]
                set shapes {}
            }
            foreach band [lrange $bands 0 end-1] {
                lappend shapes {*}[band_shapes $net $band]
            }
            foreach rect $shapes {
                lappend rects $rect
                incr wires
            }
        }
    }

    set lines {}
    foreach rect $rects {
        lappend lines [format "     RECT  %s ;" [join [lmap value $rect {expr {$value / double($dbu)}}] " "]]
    }
    set channel [open $lef]
    set text [read $channel]
    close $channel
    set pattern {(    LAYER M6 ;\n)(     RECT [^\n]*\n)+}
    if {![regexp $pattern $text]} {
        error "no M6 obstruction in $lef"
    }
    regsub $pattern $text "\\1[join $lines \n]\n" text

    # A pin net's own M6 wire in the band end becomes part of the pin's port:
    # as an obstruction of no net it put the top's wire that ends on the pin
    # in breach of the M6 end-of-line keep-out against its own net
    dict for {name shapes} $ports {
        set start [string first "  PIN $name\n" $text]
        set stop  [string first "  END $name\n" $text $start]
        set layer [string first "      LAYER M6 ;\n" $text $start]
        if {$start < 0 || $stop < 0 || $layer < 0 || $layer > $stop} {
            error "pin $name has no M6 port in $lef"
        }
        set at [expr {$layer + [string length "      LAYER M6 ;\n"]}]
        set port_lines {}
        foreach rect $shapes {
            lappend port_lines [format "        RECT  %s ;" [join [lmap value $rect {expr {$value / double($dbu)}}] " "]]
        }
        set text "[string range $text 0 [expr {$at - 1}]][join $port_lines \n]\n[string range $text $at end]"
    }
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
    puts "M6 bands opened: [llength $bands] bands, $straps strap and $wires wire rectangles kept, $port_wires pin wire rectangles on [dict size $ports] pins"
}

if {$view eq "lef"} {
    foreach lef [kit_lefs] {
        read_lef $lef
    }
    read_db $out/final.odb
    set lef $out/abstract/ceq_part.lef
    write_abstract_lef -bloat_occupied_layers $lef
    open_m6_band $lef
    exit
}

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

# One corner a session, because with several loaded every view takes the
# slow clock-to-output
read_views [list $view]
read_db $out/final.odb
read_spef $out/final.spef

# The model would count each input's driving cell into its arcs, while the
# top times its own drivers up to the pins, so the constraints are read
# without set_driving_cell
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints constraints/ceq_part_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ceq_part_$view -cell_name ceq_part \
    $out/abstract/ceq_part_$view.lib

# Pin limits
view_pin_limits $out/abstract/ceq_part_$view.lib $view
