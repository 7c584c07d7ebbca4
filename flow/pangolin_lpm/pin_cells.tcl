# ============================================================================
# pin_cells.tcl : port cells under their north and south pins
# ============================================================================

# A north or south pin over a slice reaches the spine on M7 alone, because
# the slice leaves the top no horizontal layer outside its M6 band. The cell
# on the pin's net therefore goes into the spine row straight under the pin,
# before legalisation, and the net is kept from repair, which would put
# repeaters over the slice.
set block [ord::get_db_block]
set die   [$block getDieArea]

set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lpm_slice"} {
    lappend slice_boxes [$inst getBBox]
  }
}
if {[llength $slice_boxes] != 8} {
  utl::error FLW 940 "pin cells: expected 8 lpm_slice instances, found [llength $slice_boxes]"
}

# ----------------------------------------------------------------------------
# Spine rows next to each slice row
# ----------------------------------------------------------------------------

set south_top    [tcl::mathfunc::max {*}[lmap box $slice_boxes {expr {[$box yMin] == 0 ? [$box yMax] : 0}}]]
set north_bottom [tcl::mathfunc::min {*}[lmap box $slice_boxes {expr {[$box yMin] > 0 ? [$box yMin] : [$die yMax]}}]]
set north_row ""
set south_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $south_top || [$box yMax] > $north_bottom} continue
  if {[$box xMin] > 0 || [$box xMax] < [$die xMax]} continue
  if {$north_row eq "" || [$box yMin] > [[$north_row getBBox] yMin]} { set north_row $row }
  if {$south_row eq "" || [$box yMin] < [[$south_row getBBox] yMin]} { set south_row $row }
}
if {$north_row eq "" || $south_row eq ""} {
  utl::error FLW 941 "pin cells: no spine row spans the die"
}

# ----------------------------------------------------------------------------
# Move
# ----------------------------------------------------------------------------

proc over_slice {x boxes} {
  foreach box $boxes {
    if {$x > [$box xMin] && $x < [$box xMax]} { return 1 }
  }
  return 0
}

set moved 0
set held  0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {![over_slice $x $slice_boxes]} continue
      set row [expr {[$box yMax] == [$die yMax] ? $north_row : $south_row}]
      set site_width [[$row getSite] getWidth]
      set row_x      [[$row getBBox] xMin]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set width [[$inst getMaster] getWidth]
        set left  [expr {$row_x + (($x - $width / 2 - $row_x) / $site_width) * $site_width}]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        incr moved
      }
      $net setDoNotTouch 1
      incr held
    }
  }
}
utl::info FLW 942 "pin cells: $moved cells moved under $held pins over the slices, their nets kept from repair"
