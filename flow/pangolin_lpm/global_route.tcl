# ============================================================================
# global_route.tcl : top global route, handed on with its overflow
# ============================================================================

# Run in place of the flow's global route stage (make top-route). The stock
# stage ends with an incremental global route that stops on any overflow,
# and the top keeps some overflowing gcells on the north pin nets (71 in a
# trial on run 20's tree), which the detailed router resolves on the real M7
# tracks. Repair is left to the tree before and the ECO after.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
source [file join [file dirname [info script]] pin_guides.tcl]

# ============================================================================
# Leaf clock nets on M4 and M5
# ============================================================================
# The clock layer floor (MIN_CLK_ROUTING_LAYER, M4) binds only the router's
# non-leaf clock nets, so a leaf net is routed like a signal and may run
# tens of um on M2 and M3. Every clock net's long M2 and M3 guides move two
# layers up before the detailed route, with stacks down to the pins, as the
# ECO's clock net step does on the routed top (eco_guides.tcl).
source [file join [file dirname [info script]] .. scripts eco_guides.tcl]

set lifted_nets 0
set lifted_guides 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set guides [eco_guides $net]
  set lifted [eco_lifted_guides $guides]
  if {$lifted eq [lsort -unique $guides]} continue
  set moved 0
  foreach guide $guides {
    if {[lsearch -exact $lifted $guide] < 0} { incr moved }
  }
  eco_write_guides $net $lifted
  incr lifted_nets
  incr lifted_guides $moved
}
utl::info FLW 1060 "global route: $lifted_guides M2 and M3 guides of $lifted_nets clock nets moved to M4 and M5"

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
