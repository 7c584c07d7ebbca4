# ============================================================================
# pin_guides.tcl : straight route guides for the edge pin nets
# ============================================================================

# Sourced by global_route.tcl after global_route. Each north and south pin
# on M7 drives or reads one fixed cell whose pin stands in the same gcell
# column (pin_cells.tcl), so the net's path is the M7 column between them.
# The global router still moves most of these nets one or more columns
# aside, with jogs on M6 inside the slices' obstruction (trials on run 20's
# tree), which the detailed router then has to undo. Each such net gets
# the guides of its straight path instead: the M7 column and the via stack
# down to the cell's pin.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die   [$block getDieArea]

proc gcell_span {coords value limit} {
  set index [lsearch -bisect -integer $coords $value]
  set low [lindex $coords $index]
  set high [expr {$index + 1 < [llength $coords] ? [lindex $coords [expr {$index + 1}]] : $limit}]
  return [list $low $high]
}

set m7 [$tech findLayer M7]
set stack {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  lappend stack [$tech findLayer $name]
}

# M7 strap columns, which no signal guide may cross
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[$sbox getTechLayer] ne $m7} continue
      lappend straps [list [$sbox xMin] [$sbox xMax]]
    }
  }
}

set rewritten 0
set kept 0
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} continue
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$shape getTechLayer] ne $m7} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
    incr kept
    continue
  }
  set iterm [lindex $iterms 0]

  # The gcell columns of both ends, which differ where the pin's track
  # lies within a bar's half-site of a column edge (11 nets of top run 27)
  set pin_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set cell_box [$iterm getBBox]
  set cell_x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
  set cell_y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
  lassign [gcell_span $grid_x $pin_x [$die xMax]] x_low x_high
  lassign [gcell_span $grid_x $cell_x [$die xMax]] cell_x_low cell_x_high
  if {$cell_x_high < $x_low || $cell_x_low > $x_high} {
    incr kept
    continue
  }
  set x_low  [expr {min($x_low, $cell_x_low)}]
  set x_high [expr {max($x_high, $cell_x_high)}]

  # A strap on the pin's own track. A strap elsewhere in the column is
  # only an obstruction there (pins stand 0.5 um clear of the straps).
  set clear 1
  foreach strap $straps {
    if {[lindex $strap 0] <= [$shape xMax] && [lindex $strap 1] >= [$shape xMin]} {
      set clear 0
    }
  }
  if {!$clear} {
    incr kept
    continue
  }
  lassign [gcell_span $grid_y $pin_y [$die yMax]] pin_low pin_high
  lassign [gcell_span $grid_y $cell_y [$die yMax]] cell_low cell_high

  # Straight guides: pin gcell, M7 column, via stack at the cell
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set guide [odb::dbGuide_create $net $m7 $m7 [odb::new_Rect $x_low $pin_low $x_high $pin_high] 0]
  $guide setIsConnectedToTerm 1
  set column_low  [expr {min($pin_low, $cell_low)}]
  set column_high [expr {max($pin_high, $cell_high)}]
  odb::dbGuide_create $net $m7 $m7 [odb::new_Rect $x_low $column_low $x_high $column_high] 0
  for {set level 6} {$level >= 0} {incr level -1} {
    set layer [lindex $stack $level]
    set via_layer [lindex $stack [expr {min($level + 1, 6)}]]
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_low $cell_low $x_high $cell_high] 0]
    if {$level == 0} {
      $guide setIsConnectedToTerm 1
    }
  }
  incr rewritten
}
utl::info FLW 945 "pin guides: $rewritten edge pin nets given straight M7 guides, $kept left as routed"
