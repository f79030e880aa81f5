# =============================================================================
# check_floorplan.tcl
# Placed partition against its floorplan and scan targets
# =============================================================================

source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/ceq_part/setup.tcl

foreach lef [kit_lefs] {
    read_lef $lef
}
read_db $::env(DATABASE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set width  [um [$die dx]]
set height [um [$die dy]]

set results {}
set failed  0

proc judge {item passed value limit} {
    lappend ::results [format "%-26s %-40s %-34s %s" $item $value $limit [expr {$passed ? "pass" : "FAIL"}]]
    if {!$passed} {
        incr ::failed
    }
}

proc near {a b {tolerance 0.1}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# Standard cells with taps, clock tree and buffers, filler and decap aside,
# over the core less the macro footprints
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set signoff_utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

judge utilization [expr {$utilization <= 53.0}] [format "%.1f%%" $utilization] "at most 53%"
judge utilisation_pct_signoff 1 [format "%.1f%%" $signoff_utilisation] "reported only"
judge macro_area [near $macro_area 7116.0 1.0] [format "%.0f um2" $macro_area] "7116 um2"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The side of an instance on which its signal pins lie
proc pin_side {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set east 0
    set west 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[lindex [$iterm getAvgXY] 1] > $middle} {
            incr east
        } else {
            incr west
        }
    }
    return [expr {$east > $west ? "east" : "west"}]
}

set banks [macros_of $bank_master]
judge bank_count [expr {[llength $banks] == 8}] [llength $banks] 8

set tops {}
foreach inst $banks {
    lappend tops [um [[$inst getBBox] yMax]]
}
set row_ok [expr {[llength [lsort -unique $tops]] == 1 &&
                  [lindex $tops 0] >= [um [$core yMax]] - $bank_halo}]
judge bank_row_north $row_ok "top at [lindex $tops 0] um" "one row at the north edge"

set pairs_ok 1
for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
    set left  [lindex $banks [expr {2 * $pair}]]
    set right [lindex $banks [expr {2 * $pair + 1}]]
    if {[pin_side $left] ne "east" || [pin_side $right] ne "west" ||
        [[$left getBBox] xMax] >= [[$right getBBox] xMin]} {
        set pairs_ok 0
    }
}
judge bank_pairs_face_channel $pairs_ok [expr {$pairs_ok ? "4 pairs" : "pins turned away"}] "mirrored pairs"

set west_ok 1
foreach inst [concat [macros_of $map_master] [macros_of $delay_master]] {
    if {[pin_side $inst] ne "east" || [um [[$inst getBBox] xMax]] > $width / 3} {
        set west_ok 0
    }
}
judge maps_delay_west $west_ok [expr {$west_ok ? "west, pins east" : "misplaced"}] "west end, pins east"

set east_ok 1
foreach inst [macros_of $context_master] {
    if {[pin_side $inst] ne "west" || [um [[$inst getBBox] xMin]] < 2 * $width / 3} {
        set east_ok 0
    }
}
judge contexts_east $east_ok [expr {$east_ok ? "east, pins west" : "misplaced"}] "east end, pins west"

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------

# The bands are the M6 obstructions that hold back the partition's signal
# wires only. They reach across the core, and one of them runs from the
# north edge over the banks.
set m6     [$tech findLayer M6]
set bands  {}
set spans  {}
set bands_across 1
set north_band   0
set bank_bottom  [tcl::mathfunc::min {*}[lmap inst $banks {um [[$inst getBBox] yMin]}]]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6 || ![$obstruction isExceptPGNetsObstruction]} continue
    lappend bands [list [$box yMin] [$box yMax]]
    lappend spans [format "%.1f..%.1f" [um [$box yMin]] [um [$box yMax]]]
    if {[um [$box xMin]] > 5.0 || [um [$box xMax]] < $width - 5.0} {
        set bands_across 0
    }
    if {[near [um [$box yMax]] $height] && [um [$box yMin]] >= $bank_bottom} {
        set north_band 1
    }
}

# Every M6 shape of the partition that the top cannot cross, as the y range
# in which a top wire would break its spacing. Supply straps and vias, hard
# blockages and macros count across the whole die. The FFT and LDPC pins do
# not, because the top's wire to each pin ends on its track. Signal wires
# are kept out of the bands by the obstructions themselves.
proc taken_range {box} {
    set across  [expr {min([$box getDX], [$box getDY])}]
    set spacing [$::m6 getSpacing $across]
    return [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
}

set taken {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getTechLayer] eq $m6} {
                    lappend taken [taken_range $box]
                }
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            foreach shape [$via getBoxes] {
                if {[$shape getTechLayer] ne $m6} continue
                set x0 [expr {$x + [$shape xMin]}]
                set y0 [expr {$y + [$shape yMin]}]
                set x1 [expr {$x + [$shape xMax]}]
                set y1 [expr {$y + [$shape yMax]}]
                set spacing [$m6 getSpacing [expr {min($x1 - $x0, $y1 - $y0)}]]
                lappend taken [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $m6} {
                lappend taken [taken_range $box]
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && ![$obstruction isExceptPGNetsObstruction]} {
        lappend taken [taken_range $box]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set on_m6 [llength [lmap box [$master getObstructions] {expr {[$box getTechLayer] eq $m6 ? 1 : [continue]}}]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            incr on_m6 [llength [lmap box [$mpin getGeometry] {expr {[$box getTechLayer] eq $m6 ? 1 : [continue]}}]]
        }
    }
    if {$on_m6} {
        set box [$inst getBBox]
        lappend taken [list [$box yMin] [$box yMax]]
    }
}

# Merged, so that each track is tested against few ranges
set merged {}
foreach range [lsort -integer -index 0 $taken] {
    lassign $range low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
        lappend merged $range
    }
}

# A track belongs to a band when a minimum-width wire on it lies inside the
# band, and it is free when that wire clears every taken range. Each track
# counts once, whichever bands hold it.
set m6_tracks [$block findTrackGrid $m6]
if {$m6_tracks eq "NULL"} {
    error "no M6 track grid in $::env(DATABASE)"
}
set track_ys      [$m6_tracks getGridY]
set tracks_needed [expr {int(ceil([llength $track_ys] / 3.0))}]
set half_width    [expr {[$m6 getWidth] / 2}]
set band_tracks   [dict create]
set free_tracks   [dict create]
set band_counts   {}
foreach band [lsort -integer -index 0 $bands] {
    lassign $band band_y0 band_y1
    set in_band 0
    set free    0
    foreach y $track_ys {
        if {$y - $half_width < $band_y0 || $y + $half_width > $band_y1} continue
        incr in_band
        dict set band_tracks $y 1
        set clear 1
        foreach range $merged {
            lassign $range low high
            if {$low >= $y + $half_width} break
            if {$high > $y - $half_width} {
                set clear 0
                break
            }
        }
        if {$clear} {
            incr free
            dict set free_tracks $y 1
        }
    }
    lappend band_counts "$free/$in_band"
}
set top_tracks [dict size $free_tracks]
set band_ok [expr {$top_tracks >= $tracks_needed}]
judge m6_signal_keepout [expr {[llength $bands] > 0 && $bands_across && $north_band}] \
    [format "%d tracks, %s um" [dict size $band_tracks] [join $spans ", "]] "bands across, one over the banks"
judge m6_tracks_for_top $band_ok \
    [format "%d free (%s)" $top_tracks [join $band_counts ", "]] \
    [format "%d of %d tracks free" $tracks_needed [llength $track_ys]]

# The top joins the partition's supply on its M6 pins, outside the bands
set pin_counts {}
set pins_ok 1
foreach name {VDD VSS} {
    set count 0
    foreach bterm [[$block findNet $name] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] eq $m6 && [$box getDX] >= 0.95 * [$core dx]} {
                    incr count
                }
            }
        }
    }
    lappend pin_counts "$name $count"
    if {$count < 2} {
        set pins_ok 0
    }
}
judge m6_supply_pins $pins_ok [join $pin_counts ", "] "2 straps across the core each"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Edge, layer and y or x range of every pin of a group
proc pins_on {pattern edge layer {low ""} {high ""}} {
    set count 0
    set wrong {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        incr count
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
                set along [expr {$edge in {west east} ? $y : $x}]
                set at_edge [dict get [list west [expr {[um [$box xMin]] <= 0.001}] \
                    east [expr {[um [$box xMax]] >= $::width - 0.001}] \
                    south [expr {[um [$box yMin]] <= 0.001}] \
                    north [expr {[um [$box yMax]] >= $::height - 0.001}]] $edge]
                if {!$at_edge || [[$box getTechLayer] getName] ne $layer ||
                    ($low ne "" && ($along < $low || $along > $high))} {
                    lappend wrong [$bterm getName]
                }
            }
        }
    }
    return [list $count [lsort -unique $wrong]]
}

set band_low [expr {$height - $band_height}]
foreach {group pattern edge layer low high} [list \
        fft_pins      fft_*      west  M6 $band_low $height \
        ldpc_pins     ldpc_*     east  M6 $band_low $height \
        cfg_pins      cfg_*      south M5 "" "" \
        rpt_pins      rpt_*      south M5 "" "" \
        reset_pin     core_rst_n south M5 "" "" \
        test_pins     scan_*     south M5 "" "" \
        test_mode_pin test_mode  south M5 "" "" \
        clock_pin     core_clk   south M5 [expr {$width / 2 - 1}] [expr {$width / 2 + 1}]] {
    lassign [pins_on $pattern $edge $layer $low $high] count wrong
    set where "$edge $layer[expr {$low ne "" ? [format " %.0f..%.0f" $low $high] : ""}]"
    judge $group [expr {$count > 0 && ![llength $wrong]}] \
        [expr {[llength $wrong] ? "[llength $wrong] of $count off" : "$count pins"}] $where
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

# The flow's setting against the locked limit, and no supply strap or pin
# above it. Signal wires are held to it by the router and by sign-off.
set limits [open signoff/ceq_part.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> limit_layer
close $limits
judge routing_top_layer [expr {$max_routing_layer eq $limit_layer}] $max_routing_layer $limit_layer

set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
                incr above
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
                incr above
            }
        }
    }
}
judge shapes_above_top_layer [expr {$above == 0}] $above 0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_ports [expr {[llength [get_ports -quiet scan_in*]] + [llength [get_ports -quiet scan_out*]]}]
judge scan_ports [expr {$scan_ports == 8 && [llength [get_ports -quiet scan_en]] == 1}] \
    "$scan_ports and scan_en" "4 in, 4 out, scan_en"

# Each chain runs from scan_in[i] through scan flops to scan_out[i]. Hold
# repair puts buffers on it, so the trace passes any cell with one signal
# input and one output, which on this kit is a buffer or an inverter.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

proc repeater_output {inst} {
    set inputs 0
    set output NULL
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch [$mterm getIoType] {
            INPUT {
                incr inputs
            }
            OUTPUT {
                if {$output ne "NULL"} {
                    return NULL
                }
                set output $iterm
            }
            default {
                return NULL
            }
        }
    }
    if {$inputs != 1 || $output eq "NULL"} {
        return NULL
    }
    return [$output getNet]
}

# Scan inputs and test outputs reached from a net through repeaters
proc chain_links {net} {
    set links {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend links $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend links $iterm
            } else {
                lappend queue [repeater_output $inst]
            }
        }
    }
    return $links
}

if {$scan_flops == 0} {
    judge scan_chains 1 "not stitched" "after placement"
} else {
    set lengths {}
    for {set chain 0} {$chain < 4} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set ends_at_port 0
        while {$length <= $scan_flops} {
            set links [chain_links $net]
            if {[llength $links] != 1} break
            set link [lindex $links 0]
            if {[string match *dbBTerm* $link]} {
                set ends_at_port [expr {[$link getName] eq "scan_out\[$chain\]"}]
                break
            }
            set next NULL
            foreach out [[$link getInst] getITerms] {
                if {[[$out getMTerm] getName] in {Q QN}} {
                    set next [$out getNet]
                }
            }
            incr length
            set net $next
        }
        lappend lengths [expr {$ends_at_port ? $length : 0}]
    }
    set total [tcl::mathop::+ {*}$lengths]
    judge scan_chains [expr {[lsearch $lengths 0] < 0 && $total == $scan_flops}] \
        [join $lengths /] "all $scan_flops flops in 4 chains"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $::env(OUT)/check_floorplan.txt w]
puts $report [format "%-26s %-40s %-34s %s" item value target result]
foreach line $results {
    puts $report $line
}
puts $report [expr {$failed ? "FLOORPLAN CHECK FAILED: $failed items" : "FLOORPLAN CHECK PASSED"}]
close $report
puts [exec cat $::env(OUT)/check_floorplan.txt]
if {$failed} {
    exit 1
}
