# ============================================================================
# eco_clock_nets.tcl : leaf clock nets routed again on M4 and M5
# ============================================================================
#
# Runs on 5_4_eco.odb after the threshold swaps and the pin track step, and
# writes it back. report_clock_slew.tcl lists the clock nets that drive a
# pin within its margin of the clock pin slew limit at the typical corner
# (ECO_CLOCK_NETS). The platform's clock layer floor (MIN_CLK_ROUTING_LAYER,
# M4) binds only the global router's non-leaf clock nets, so a leaf net is
# routed like a signal and may run tens of um on M2 and M3, which have
# 1.9 to 2.3 times the resistance of M4 and M5 per um (the platform's
# setRC.tcl). On top run 33, 10.5 of the 14.8 mm of leaf clock wire lay on
# M2 and M3, and the one pin over the limit was fed by 36 um of M3. The
# top's global route lifts the clock guides in the same way before the
# first detailed route, so this step serves the nets that the detailed
# router still took down to M2 and M3.
#
# Each listed net with at least half of its wire on M1 to M3 (the others
# gain nothing) loses its wires, and its guides are rewritten: every
# guide on M2 or M3 that spans more than one gcell moves two layers up
# (M2 to M4, M3 to M5, the same preferred directions), and each gcell at
# either end of a moved guide gets guides on M2 to M5, so that the router
# can drop to the pins. Pin gcells keep their own guides. The detailed
# router then routes only these nets, with the signal nets near them in its
# view as routed nets and every other one held as fixed shapes
# (eco_guides.tcl). It runs only its first three passes (ECO_DRT_END_ITER
# 2), in which it may move only the nets that it routes, so the neighbours'
# own markers (the router's checker reports hundreds on the routed top that
# sign-off does not) are left alone. The stage fails on any marker that
# involves a routed net, or any net left without wires, then extracts the
# new wires and reports slack at both corners. The slew at the typical corner
# is checked again afterwards by report_clock_slew.tcl.
#
# Options (environment):
#   ECO_CLOCK_NETS     file with one net name a line (may be empty)
#   ECO_CLOCK_LOW_SHARE  a net is routed again only if at least this share
#                      of its wire lies on M1 to M3 (default 0.5)
#   ECO_DRT_TCL        sourced before the detailed route (layer range)
#   ECO_DRT_END_ITER   the detailed router's last pass

set eco_database 5_4_eco.odb
set eco_sdc      5_4_eco.sdc
set eco_required {ECO_CLOCK_NETS ECO_DRT_TCL RCX_RULES}
source [file dirname [info script]]/eco_load.tcl

set channel [open $::env(ECO_CLOCK_NETS)]
set names [lsort -unique [regexp -all -inline {\S+} [read $channel]]]
close $channel

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 1040 [format "eco clock nets: %d nets listed, setup %.1f ps, hold %.1f ps before" \
  [llength $names] $setup_before $hold_before]
if {[llength $names] == 0} {
  # The wires are unchanged, so the input parasitics serve the check after
  file copy -force $spef $::env(RESULTS_DIR)/5_4_eco_clock.spef
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# ============================================================================
# Guides
# ============================================================================

source [file dirname [info script]]/eco_guides.tcl

# Lifting serves a net that runs mostly on M2 and M3. A net already on M4
# and above gains nothing, and its route may only grow: in a trial on top
# run 33, two TCAM pairing leaf nets with 9% of their wire on M2 and M3
# went from 59.3 and 57.1 ps to 60.2 and 61.6 ps, with M5 and M6 jogs
# added to the same M4 trunk (run record 19).
set low_share [expr {[info exists ::env(ECO_CLOCK_LOW_SHARE)] ? $::env(ECO_CLOCK_LOW_SHARE) : 0.5}]

set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 1041 "eco clock nets: no net $name" }
  if {[$net getSigType] ne "CLOCK"} { utl::error FLW 1042 "eco clock nets: $name is not a clock net" }
  set lengths [eco_layer_length $net]
  set total 0
  set low 0
  dict for {layer length} $lengths {
    incr total $length
    if {$layer in {M1 M2 M3}} { incr low $length }
  }
  if {$total == 0 || double($low) / $total < $low_share} {
    utl::info FLW 1054 [format "eco clock nets: %s left, %.0f%% of its wire on M1 to M3 (%s um)" \
      $name [expr {$total ? 100.0 * $low / $total : 0}] [eco_length_text $lengths]]
    continue
  }
  set guides [eco_guides $net]
  if {[llength $guides] == 0} { utl::error FLW 1043 "eco clock nets: $name has no guides" }
  set lifted [eco_lifted_guides $guides]
  utl::info FLW 1044 "eco clock nets: $name, wire before (um) [eco_length_text $lengths], [llength $guides] guides, [llength $lifted] after lifting"
  eco_write_guides $net $lifted
  lappend nets $net
}

# ============================================================================
# Route
# ============================================================================

if {[llength $nets] == 0} {
  file copy -force $spef $::env(RESULTS_DIR)/5_4_eco_clock.spef
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}
lassign [eco_route_nets $block $nets $::env(REPORTS_DIR)/5_4_eco_clock_drc.rpt] markers all_markers open
foreach net $nets {
  utl::info FLW 1045 "eco clock nets: [$net getName], wire after (um) [eco_length_text [eco_layer_length $net]]"
}
utl::info FLW 1046 "eco clock nets: [llength $nets] nets routed again, $markers router markers on them ($all_markers in all), [llength $open] without wires"
if {$markers > 0 || [llength $open] > 0} {
  utl::error FLW 1047 "eco clock nets: the route left $markers markers and nets without wires: $open"
}

# ============================================================================
# Timing with the new wires
# ============================================================================

lassign [eco_write_and_time $::env(RESULTS_DIR)/5_4_eco_clock.spef] setup hold
utl::info FLW 1048 [format "eco clock nets: setup %.1f ps, hold %.1f ps after (%.1f, %.1f before)" \
  $setup $hold $setup_before $hold_before]
if {$setup < 0 || $hold < 0} {
  utl::error FLW 1049 "eco clock nets: slack below zero after the route"
}
