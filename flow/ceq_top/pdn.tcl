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

# M9 and M8 straps pass under the bumps of their rail: VDD at 25 um and VSS
# at 50 um from the die origin, then every 10 um alternately
set mesh_offset [expr {25.0 - $core_margin - $mesh_width / 2 - $mesh_pitch * 2}]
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
# against the 45 nm spacing rule (87,204 markers on run T3)
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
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
