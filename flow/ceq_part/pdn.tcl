# =============================================================================
# pdn.tcl
# Partition power grid, pins on M6
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Logic grid
# -----------------------------------------------------------------------------

# M6 straps are the partition's pins. They run at the logic pitch up to the
# bank row and at the bank pitch over it. M5 runs at the logic pitch
# throughout, since it also takes the macros' M4 rails.
set bank_bottom  [expr {$bank_y - $core_y0 - $bank_halo}]
set logic_straps [expr {int(($bank_bottom - 0.513 - 0.672) / $strap_pitch_logic) + 1}]
set bank_offset  [expr {0.513 + $logic_straps * $strap_pitch_logic}]
set bank_straps  [expr {int(($core_y1 - $core_y0 - $bank_offset - 0.672) / $strap_pitch_banks) + 1}]
set pair_height  0.672
set pair_below   0.144
set straps {}
for {set index 0} {$index < $logic_straps} {incr index} {
    lappend straps [expr {0.513 + $index * $strap_pitch_logic}] $strap_pitch_logic
}
for {set index 0} {$index < $bank_straps} {incr index} {
    lappend straps [expr {$bank_offset + $index * $strap_pitch_banks}] $strap_pitch_banks
}

# No M6 strap lies in the top's bands or within a wide wire's spacing
# (0.072 um) of them, so every band track is free for the top. Only the M5
# straps cross a band, so a pair stands against each band edge inside the
# core, and a regular pair less than half its pitch from one is dropped.
# The offset of a pair is the centre of its first strap, half a strap width
# above its lower edge.
set band_spacing 0.072
set bands [list $lower_band_y [expr {$lower_band_y + $lower_band_height}] \
               [expr {$die_height - $band_height}] $die_height]
set edge_straps {}
foreach {band_y0 band_y1} $bands {
    set below [expr {$band_y0 - $band_spacing - $pair_height + $pair_below - $core_y0}]
    set above [expr {$band_y1 + $band_spacing + $pair_below - $core_y0}]
    if {$below >= 0.513} {
        lappend edge_straps $below
    }
    if {$above - $pair_below + $pair_height <= $core_y1 - $core_y0 - 0.513} {
        lappend edge_straps $above
    }
}

# The upper band runs to the die's north edge, so a pair also stands at the
# core's north edge inside it, and the M5 straps over the bank row are fed
# from both ends. Fed from the band's lower edge alone, the cells at the
# north end of the bank channels of R15 dropped 0.82% (VDD) and 0.84% (VSS)
# in sign-off. The lower band is taller by the tracks that this pair takes.
lappend edge_straps [expr {$core_y1 - $core_y0 - 0.513 - $pair_height + $pair_below}]

set offsets $edge_straps
foreach {offset pitch} $straps {
    set y0 [expr {$core_y0 + $offset - $pair_below}]
    set y1 [expr {$y0 + $pair_height}]
    set kept 1
    foreach {band_y0 band_y1} $bands {
        if {$y1 > $band_y0 - $band_spacing && $y0 < $band_y1 + $band_spacing} {
            set kept 0
        }
    }
    foreach edge $edge_straps {
        if {abs($offset - $edge) < $pitch / 2} {
            set kept 0
        }
    }
    if {$kept} {
        lappend offsets $offset
    }
}

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_logic -offset 0.300
foreach offset [lsort -real $offsets] {
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_logic \
        -offset [format %.3f $offset] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# End macros
# -----------------------------------------------------------------------------

# The maps, the delay line and the contexts take straps of their own, which
# replace the logic straps over them and their halo. The vias stay one bar
# deep in the M4 rails and three bars wide in the straps, so that every cut
# keeps its enclosure on all four sides.
set end_masters [list $map_master $delay_master $context_master]
set end_spacing [expr {$strap_pitch_ends / 2}]
define_pdn_grid -name ends -macro -cells $end_masters -voltage_domains CORE \
    -halo [list $end_halo $end_halo $end_halo $end_halo] -grid_over_boundary
add_pdn_stripe -grid ends -layer M5 -width $strap_width_ends -spacing [expr {$end_spacing - $strap_width_ends}] \
    -pitch $strap_pitch_ends -offset 0.300
add_pdn_connect -grid ends -layers {M4 M5} -max_rows 1
add_pdn_connect -grid ends -layers {M5 M6} -max_columns 3

# -----------------------------------------------------------------------------
# State banks
# -----------------------------------------------------------------------------

# The M5 straps pass over every bank and take its M4 rails
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
    -halo [list $end_halo $end_halo $end_halo $end_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# No M5 strap runs over a macro's pin column (keep_straps_off_pin_columns):
# two M5 tracks of clearance beside the pins
set pin_columns [keep_straps_off_pin_columns M5 0.096]
pdngen
release_pin_columns $pin_columns
fix_m4_via_heights
