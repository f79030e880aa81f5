# =============================================================================
# abstract.tcl
# Partition LEF and one Liberty view per session
# =============================================================================

source flow/lib/session.tcl
source flow/ceq_part/setup.tcl

set view  $::env(VIEW)
file mkdir $out/abstract

# -----------------------------------------------------------------------------
# M6 band
# -----------------------------------------------------------------------------

# The bloated abstract closes all of M6, but the top routes its buses over
# the band that the partition keeps free of M6 signal wires. Inside the band
# only the power straps stay obstructions.
proc open_m6_band {lef} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set band  {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6" && [$obstruction isExceptPGNetsObstruction]} {
            set band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$band eq {}} {
        error "no M6 band obstruction in the partition"
    }
    lassign $band band_x0 band_y0 band_x1 band_y1

    set rects [list \
        [list [$die xMin] [$die yMin] [$die xMax] $band_y0] \
        [list [$die xMin] $band_y0 $band_x0 [$die yMax]] \
        [list $band_x1 $band_y0 [$die xMax] [$die yMax]]]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
                set x0 [expr {max([$box xMin], $band_x0)}]
                set y0 [expr {max([$box yMin], $band_y0)}]
                set x1 [expr {min([$box xMax], $band_x1)}]
                set y1 [expr {min([$box yMax], $band_y1)}]
                if {$x0 < $x1 && $y0 < $y1} {
                    lappend rects [list $x0 $y0 $x1 $y1]
                }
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
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
    puts "M6 band opened: [expr {[llength $rects] - 3}] strap rectangles kept"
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
