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
# bank row and at the bank pitch over it, through the top's band, where the
# banks draw little beside the multipliers. M5 runs at the logic pitch
# throughout, since it also takes the macros' M4 rails.
set bank_bottom [expr {$bank_y - $core_y0 - $bank_halo}]
set logic_straps [expr {int(($bank_bottom - 0.513 - 0.672) / $strap_pitch_logic) + 1}]
set bank_offset  [expr {0.513 + $logic_straps * $strap_pitch_logic}]
set bank_straps  [expr {int(($core_y1 - $core_y0 - $bank_offset - 0.672) / $strap_pitch_banks) + 1}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_logic -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_logic \
    -offset 0.513 -number_of_straps $logic_straps
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_banks \
    -offset $bank_offset -number_of_straps $bank_straps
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
