# ============================================================================
# m3_spacing.drc : M3 spacing at every edge length, over the whole layout
# ============================================================================
#
# KLayout DRC script, run by check_m3_spacing.py:
#
#   klayout -b -r m3_spacing.drc -rd input=GDS -rd report=LYRDB -rd threads=N
#
# The kit's rule deck drops every M3.S.1 marker that touches an edge of 36 nm
# or less, and every M3.S.2 marker that touches an edge longer than 36 nm, so
# a gap between a line end or a narrow pad end and a long edge is judged by
# neither. This script measures the M3 spacing rules of the ASAP7 design rule
# manual (section 3.12, M1 to M3 rules, which apply to M3) by the lengths of
# the two facing edges, on the merged M3 shapes of the whole die, flat:
#
#   M3.S.1    side to side, both edges over 36 nm              18 nm
#   M3.S.2    tip to side, one edge of 36 nm or less           25 nm
#   M3.S.3    tip to tip, both edges of 24 to 36 nm            27 nm
#   M3.S.4-5  tip to tip, one edge or both under 24 nm         31 nm
#   M3.S.min  any two edges, any lengths, corners included     18 nm
#
# M3.S.min is the floor of every spacing rule above and of the corner rule
# (M3.S.6, 20 nm): a gap under 18 nm breaks the manual whatever the edges.
# M3.S.6 itself is not measured here; the kit's deck judges it.

source($input)
report("M3 spacing at every edge length", $report)

threads(($threads || "4").to_i)
tiles(100.um)
tile_borders(0.1.um)
flat
verbose(false)

m3 = input(30, 0).merged
log("M3 area um2: #{m3.area}")

# Edges by length, in database units of the layout read (inclusive bounds)
short_max = 36.nm
tip_min   = 24.nm

edges  = m3.edges
long   = edges.with_length(short_max + 1.dbu, nil)
short  = edges.with_length(0, short_max + 1.dbu)
mid    = edges.with_length(tip_min, short_max + 1.dbu)
narrow = edges.with_length(0, tip_min)

# Any gap under 18 nm, with corner-to-corner pairs
m3.space(18.nm, euclidian).output("M3.S.min", "M3.S.min : two M3 edges closer than 18 nm, at any edge length")

# Side to side
long.space(18.nm, projection).output("M3.S.1", "M3.S.1 : side to side, both edges over 36 nm : 18 nm")

# Tip to side
short.separation(long, 25.nm, projection).output("M3.S.2", "M3.S.2 : tip to side, one edge of 36 nm or less, the other over 36 nm : 25 nm")

# Tip to tip
mid.space(27.nm, projection).output("M3.S.3", "M3.S.3 : tip to tip, both edges of 24 to 36 nm : 27 nm")
narrow.space(31.nm, projection).output("M3.S.4", "M3.S.4 : tip to tip, both edges under 24 nm : 31 nm")
narrow.separation(mid, 31.nm, projection).output("M3.S.5", "M3.S.5 : tip to tip, one edge under 24 nm, the other 24 to 36 nm : 31 nm")
