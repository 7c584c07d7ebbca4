# ============================================================================
# strap_keepout_fill.tcl : strap keep-out released before filler placement
# ============================================================================
#
# PRE_FILLCELL hook. The placement blockages of strap_keepout.tcl keep
# cells out from under the M7 straps through placement, the tree stage and
# its legalisation. Filler placement honours them too, and a row left
# without fillers under a strap breaks its n-well there, so that pieces of
# well without a tap remain. Every hard placement blockage of the block
# goes here, before the fillers, so that every row is filled across the
# straps; in the top these are the keep-out's alone (pin_cells.tcl only
# cuts them back). Fillers carry no signal pin.
# A cell that an ECO step places after this may stand under a strap.

set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
  odb::dbBlockage_destroy $blockage
  incr released
}
utl::info FLW 1099 "strap keep-out: $released placement blockages released before filler placement"
