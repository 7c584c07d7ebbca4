# ============================================================================
# m3_short_edges.tcl : the manual's M3 short-edge spacing as a router rule
# ============================================================================
#
# Sourced before every detailed route of both levels (the PRE_DETAIL_ROUTE
# hook, and in the top's through route_top_layer.tcl). The rule lives in the
# technology of the database, so the ECO routes that read the routed
# database later route with it too.
#
# The ASAP7 design rule manual (section 3.12, M1 to M3 rules) wants 25 nm
# from an edge of 36 nm or less to a longer edge (M3.S.2, tip to side), and
# 27 or 31 nm between two such edges (M3.S.3 to M3.S.5, tip to tip). The
# kit's technology LEF gives the router an end-of-line rule only for edges
# under 25 nm, with 18 nm of spacing and only beside a parallel edge, so
# the router leaves 18 to 24 nm in front of a line end and beside the 34 nm
# ends of the grid's via stack pads. This adds an end-of-line rule for every
# M3 edge under 37 nm: 25 nm in front of it, 31 nm to another line end, with
# no parallel-edge condition. The kit's own rule stays. The check
# check_m3_spacing.py measures the manual's rules on the GDS.

set m3_tech  [ord::get_db_tech]
set m3_dbu   [$m3_tech getDbUnitsPerMicron]
set m3_layer [$m3_tech findLayer M3]
if {$m3_layer eq "NULL"} {
  utl::error FLW 1080 "m3 short edges: no M3 layer in the technology"
}

set m3_space   [expr {round(0.025 * $m3_dbu)}]
set m3_width   [expr {round(0.037 * $m3_dbu)}]
set m3_within  [expr {round(0.0125 * $m3_dbu)}]
set m3_end     [expr {round(0.031 * $m3_dbu)}]

set m3_present 0
foreach rule [$m3_layer getTechLayerSpacingEolRules] {
  if {[$rule getEolWidth] == $m3_width && [$rule getEolSpace] == $m3_space} {
    set m3_present 1
  }
}

if {!$m3_present} {
  set rule [odb::dbTechLayerSpacingEolRule_create $m3_layer]
  $rule setEolSpace $m3_space
  $rule setEolWidth $m3_width
  $rule setWithinValid 1
  $rule setEolWithin $m3_within
  $rule setEndToEndValid 1
  $rule setEndToEndSpace $m3_end
  utl::info FLW 1081 "m3 short edges: end-of-line rule added on M3 for edges under [expr {$m3_width / double($m3_dbu)}] um: [expr {$m3_space / double($m3_dbu)}] um, [expr {$m3_end / double($m3_dbu)}] um end to end"
} else {
  utl::info FLW 1082 "m3 short edges: the M3 end-of-line rule for edges under [expr {$m3_width / double($m3_dbu)}] um is in the technology already"
}

set m3_rules [llength [$m3_layer getTechLayerSpacingEolRules]]
if {$m3_rules < 2} {
  utl::error FLW 1083 "m3 short edges: M3 has $m3_rules end-of-line rules, expected the kit's and this one"
}
