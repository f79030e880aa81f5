# =============================================================================
# pdn.tcl
# Top power mesh from the bumps to the partitions
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Mesh
# -----------------------------------------------------------------------------

# M9 and M8 straps: VDD on 25 um from the die origin and every mesh pitch
# from there, VSS half a pitch after each
set mesh_offset [expr {fmod(25.0 - $core_margin - $mesh_width / 2, $mesh_pitch)}]
set mesh_gap    [expr {$mesh_pitch / 2 - $mesh_width}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $join_width -spacing 0.256 -pitch $join_pitch -offset 0.500
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
    -offset $mesh_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
    -offset $mesh_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
# The stack from the rails to M7 took the default V6 array, 34 nm apart,
# against the 45 nm spacing rule (87,204 markers on run T3). Each stack
# keeps two cuts a layer: with seven, its M3 to M6 pads spanned the whole
# 0.544 um strap at every rail, and on T5 the router left 76 M3 shorts and
# 11 spacing markers against those pads in the crowded spine. The top's
# own cells draw about 22 mW.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
# The default via array breaks the V8 spacing rule
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# The M7 straps join the partitions' M6 pins. The default V6 array stands
# too close for the spacing rule.
define_pdn_grid -name partitions -macro -cells $part_master -voltage_domains CORE \
    -halo [list $part_halo $part_halo $part_halo $part_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
