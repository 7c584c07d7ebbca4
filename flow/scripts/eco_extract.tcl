# ============================================================================
# eco_extract.tcl : parasitics of the routed database for the ECO
# ============================================================================
#
# Run through ORFS (make ... run RUN_SCRIPT=...) ahead of eco_vt_swap.tcl.
# Writes 5_4_eco_input.spef from 5_3_fillcell.odb and never writes the
# database: a database written after extract_parasitics carried thousands
# of new minimum-area and corner-spacing markers at sign-off (slice run 26).

if {![info exists ::env(RCX_RULES)] || $::env(RCX_RULES) eq ""} {
    utl::error FLW 988 "eco: RCX_RULES is not set"
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_input.spef
utl::info FLW 989 "eco: wrote $::env(RESULTS_DIR)/5_4_eco_input.spef"
