# ==============================================================================
# metal_spacing.drc
# M1 to M3 spacing at every edge length
# ==============================================================================

source($input, $top_cell)
report("M1 to M3 spacing at every edge length", $report)
deep
threads(4)

# Drawn metal and pin shapes
m1 = input(19, 0) + input(19, 251)
m2 = input(20, 0) + input(20, 251)
m3 = input(30, 0) + input(30, 251)

# The flow's deck drops every spacing marker that touches an edge of 36 nm
# or less, so a short edge is checked here against 18 nm, the least of
# rules M1.S.1 to M1.S.5, which hold for M2 and M3 as well.
m1.space(18.nm, euclidian).output("M1.S.1-5", "M1 gap under 18 nm, at any edge length")
m2.space(18.nm, euclidian).output("M2.S.1-5", "M2 gap under 18 nm, at any edge length")
m3.space(18.nm, euclidian).output("M3.S.1-5", "M3 gap under 18 nm, at any edge length")
