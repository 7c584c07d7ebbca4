# ============================================================================
# eco_supply_spacing.tcl : signal nets too close to the supply routed again
# ============================================================================
#
# Runs on 5_4_eco.odb after the ECO stage (target top-eco-supply-trial, not
# in top-final), and writes it back. On top run 40 it failed: with three
# passes its route stopped on DRT-1231 at a neighbouring net's pin, and
# with two it left the spacing markers beside flops placed across an M7
# strap (run record 24). The detailed router of top run 39 ended with four
# M3 spacing markers and one end-of-line marker between signal nets and the
# VSS pads of the grid's M2 to M7 via stacks in the spine, and sign-off's
# routing check found seven (one more spacing on M4 and one more
# end-of-line), with DRC markers at the M4 one (run record 23). The
# router's checker (drt::check_drc) over the whole die reports all seven
# on the final database of that run, among 296 markers; the other 289 lie
# between signal nets and the slices' obstructions or between signal nets,
# and sign-off did not report them.
#
# The step runs that checker over the die, takes each signal net that a
# marker places against a supply net, and routes those nets again: they
# lose their wires and keep their guides, the signal nets within two
# gcells of a marker stay in the router's view with their wires, every
# other one is held as fixed shapes (eco_guides.tcl), and the router runs
# its first passes only (ECO_DRT_END_ITER), in which it may move only the
# nets that it routes. The stage fails on any marker of the route that
# involves a routed net, any routed net left without wires, or, when the
# checker runs over the die again, any marker between a signal net and a
# supply net or between a routed net and another net. It then
# extracts the new wires and reports slack at both corners, and fails on a
# negative slack.
#
# Options (environment):
#   ECO_DRT_TCL        sourced before the detailed route (layer range)
#   ECO_DRT_END_ITER   the detailed router's last pass
#   ECO_SPEF           parasitics of the database read (eco_load.tcl)

set eco_database 5_4_eco.odb
set eco_sdc      5_4_eco.sdc
set eco_required {ECO_DRT_TCL RCX_RULES}
source [file dirname [info script]]/eco_load.tcl

source [file dirname [info script]]/eco_checker.tcl
set checker_label "eco supply spacing"

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set markers [checker_run $block $::env(REPORTS_DIR)/5_4_eco_supply_before.rpt $checker_label]
set supply [supply_markers $markers]
set names [lsort -unique [concat {*}[lmap marker $supply { lindex $marker 0 }]]]
utl::info FLW 1070 [format "eco supply spacing: %d of %d checker markers between signal and supply nets, on %d signal nets: %s; setup %.1f ps, hold %.1f ps before" \
  [llength $supply] [llength $markers] [llength $names] [join $names ", "] $setup_before $hold_before]
if {[llength $names] == 0} {
  # The wires are unchanged, so the input parasitics serve
  file copy -force $spef $::env(RESULTS_DIR)/5_4_eco_supply.spef
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# ============================================================================
# Route
# ============================================================================

source [file dirname [info script]]/eco_guides.tcl

set nets {}
foreach name $names {
  set net [$block findNet $name]
  set guides [eco_guides $net]
  if {[llength $guides] == 0} { utl::error FLW 1071 "eco supply spacing: $name has no guides" }
  utl::info FLW 1072 "eco supply spacing: $name, wire before (um) [eco_length_text [eco_layer_length $net]], [llength $guides] guides"
  eco_write_guides $net $guides
  lappend nets $net
}

# The neighbours left in the router's view are the nets near the markers
# only. Chosen near the routed nets' guides, 4,662 nets stayed in the
# route on top run 39's database: the router's first pass over them took
# 24 minutes on 8 threads, and its second had done 60% after 16 more. Any
# marker that the new wires make with a held net is found by the checker
# afterwards.
set regions [lmap marker $supply { lindex $marker 2 }]
lassign [eco_route_nets $block $nets $::env(REPORTS_DIR)/5_4_eco_supply_drc.rpt $regions] ours route_markers open
foreach net $nets {
  utl::info FLW 1073 "eco supply spacing: [$net getName], wire after (um) [eco_length_text [eco_layer_length $net]]"
}
utl::info FLW 1074 "eco supply spacing: [llength $nets] nets routed again, $ours router markers on them ($route_markers in all), [llength $open] without wires"
if {$ours > 0 || [llength $open] > 0} {
  utl::error FLW 1075 "eco supply spacing: the route left $ours markers and nets without wires: $open"
}

# ============================================================================
# Checks with the new wires
# ============================================================================

# After the route, no marker may remain against a supply net, nor may a
# routed net share a marker with another net
set markers [checker_run $block $::env(REPORTS_DIR)/5_4_eco_supply_after.rpt $checker_label]
set supply [supply_markers $markers]
set routed [dict create]
foreach name $names { dict set routed $name 1 }
set shared {}
foreach marker $markers {
  lassign $marker signals
  if {[llength $signals] < 2} continue
  foreach name $signals {
    if {[dict exists $routed $name]} { lappend shared $marker; break }
  }
}
utl::info FLW 1076 "eco supply spacing: after the route, [llength $supply] of [llength $markers] checker markers between signal and supply nets, [llength $shared] between a routed net and another net"
if {[llength $supply] > 0 || [llength $shared] > 0} {
  utl::error FLW 1077 "eco supply spacing: markers remain: [concat $supply $shared]"
}

lassign [eco_write_and_time $::env(RESULTS_DIR)/5_4_eco_supply.spef] setup hold
utl::info FLW 1078 [format "eco supply spacing: setup %.1f ps, hold %.1f ps after (%.1f, %.1f before)" \
  $setup $hold $setup_before $hold_before]
if {$setup < 0 || $hold < 0} {
  utl::error FLW 1079 "eco supply spacing: slack below zero after the route"
}
