# ============================================================================
# eco_vt_swap.tcl : threshold-voltage swap ECO on a routed database
# ============================================================================
#
# Run through ORFS (make ... run RUN_SCRIPT=...) after the route stage.
# Reads 5_3_fillcell.odb, the routed and filled database, which stays as
# the router left it, and writes 5_4_eco.odb, which make copies to
# 5_route.odb for the finish stage. ECO_SDC names the level's own SDC,
# read against the built tree.
#
# Only threshold-voltage flavours are swapped. They share footprint and
# pins, so every wire stays valid and nothing is routed again. Rerouting
# the nets of resized cells and hold buffers in place was tried on slice
# run 22 and broke the router (checkConnectivity on 4,841 nets, then a
# crash), so larger changes go back to the route stage.

foreach name {ECO_SDC RCX_RULES CORNERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 980 "eco: $name is not set"
    }
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Parasitics from the routed wires
# ============================================================================
# One SPEF, read for each corner, so that hold at the fast corner uses it too.

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

proc eco_figures {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    utl::info FLW 981 [format "eco: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $label $setup $tns $hold]
}

eco_figures "routed"

# ============================================================================
# Swap
# ============================================================================
# Every cell swap calls into the global router once the database's guides
# are loaded, and the router crashed there (GlobalRouter::addDirtyNet)
# unless its incremental mode was started first.

set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

global_route -start_incremental
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap" -skip_last_gasp \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -verbose
global_route -end_incremental

# A swap that changed anything but the flavour would need new wires.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} { utl::error FLW 982 "eco: $name is new" }
    set old [dict get $masters $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    regsub {_(L|R|SL)$} $old {} old_base
    regsub {_(L|R|SL)$} $new {} new_base
    if {$old_base ne $new_base} { utl::error FLW 983 "eco: $name changed from $old to $new" }
    incr swapped
}
utl::info FLW 984 "eco: $swapped cells swapped to another threshold voltage"

eco_figures "after eco"
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
