# ============================================================================
# pin_cells.tcl : port cells under their north and south pins
# ============================================================================

# A north or south pin over a slice reaches the spine on M7 alone, because
# the slice leaves the top no horizontal layer outside its M6 band. The cell
# on the pin's net therefore stands in a spine row straight under the pin,
# with its own pin in the pin's column, and is fixed there before
# legalisation. A cell half a gcell off, as legalisation and mirroring left
# them, made global route jog along the die edge over the slice (858
# overflowing gcells in a trial on run 20). The net is kept from repair,
# which would put repeaters over the slice, and so is the cell until global
# route (route_layers.tcl).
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
set spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom} {
    lappend spine_rows [list [$box yMin] $row]
  }
}
set south_first [lmap pair [lsort -integer -index 0 $spine_rows] {lindex $pair 1}]
set north_first [lreverse $south_first]
set depth 4

# The spine rows nearest an edge that reach under a pin
proc rows_under {rows x depth} {
  set found {}
  foreach row $rows {
    set box [$row getBBox]
    if {$x > [$box xMin] && $x < [$box xMax]} { lappend found $row }
    if {[llength $found] == $depth} break
  }
  return $found
}

# Taps and other fixed cells already in those rows
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_free {taken row left right} {
  set y [[$row getBBox] yMin]
  if {![dict exists $taken $y]} { return 1 }
  foreach span [dict get $taken $y] {
    lassign $span low high
    if {$left < $high && $right > $low} { return 0 }
  }
  return 1
}

# Strap keep-out blockages (strap_keepout.tcl) by row
set keepouts [dict create]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
  dict lappend keepouts [[$blockage getBBox] yMin] $blockage
}
set freed 0

# ----------------------------------------------------------------------------
# Move
# ----------------------------------------------------------------------------

# The router lifts a pin from the centre of its upright M1 bar onto the
# nearest M7 track. With the bounding box of an L-shaped pin in the pin's
# column instead, 41 north nets of top run 24 landed one track aside and
# jogged back on M6 over the slice.
proc bar_offset {mterm} {
  set best ""
  set height 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M1"} continue
      set tall [expr {[$box yMax] - [$box yMin]}]
      if {$tall > $height} {
        set height $tall
        set best [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 939 "pin cells: [[$mterm getMaster] getName]/[$mterm getName] has no M1 shape"
  }
  return $best
}

proc over_slice {x boxes} {
  foreach box $boxes {
    if {$x > [$box xMin] && $x < [$box xMax]} { return 1 }
  }
  return 0
}

set moved 0
set held  0
set worst 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {![over_slice $x $slice_boxes]} continue
      set rows [rows_under [expr {[$box yMax] == [$die yMax] ? $north_first : $south_first}] $x $depth]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set width [[$inst getMaster] getWidth]
        set placed 0
        set offset [bar_offset [$iterm getMTerm]]
        foreach row $rows {
          set site_width [[$row getSite] getWidth]
          set row_x      [[$row getBBox] xMin]
          $inst setOrient [$row getOrient]
          set left     [expr {$row_x + round(double($x - $offset - $row_x) / $site_width) * $site_width}]
          set right    [expr {$left + $width}]
          if {$left < [[$row getBBox] xMin] || $right > [[$row getBBox] xMax]} continue
          if {![row_free $taken $row $left $right]} continue
          $inst setLocation $left [[$row getBBox] yMin]
          $inst setPlacementStatus FIRM
          # A port cell under its pin may reach into a strap keep-out,
          # and a fixed cell must stand in rows: the blockage gives way to
          # the cell's span only
          set y [[$row getBBox] yMin]
          if {[dict exists $keepouts $y]} {
            set kept {}
            foreach blockage [dict get $keepouts $y] {
              set area [$blockage getBBox]
              lassign [list [$area xMin] [$area xMax] [$area yMax]] low high top
              if {$low >= $right || $high <= $left} {
                lappend kept $blockage
                continue
              }
              odb::dbBlockage_destroy $blockage
              incr freed
              foreach part [list [list $low [expr {min($high, $left)}]] [list [expr {max($low, $right)}] $high]] {
                lassign $part a b
                if {$b - $a >= $site_width} {
                  lappend kept [odb::dbBlockage_create $block $a $y $b $top]
                }
              }
            }
            dict set keepouts $y $kept
          }
          $inst setDoNotTouch 1
          dict lappend taken [[$row getBBox] yMin] [list $left $right]
          set placed 1
          set worst [expr {max($worst, abs($left + $offset - $x))}]
          break
        }
        if {!$placed} {
          utl::error FLW 943 "pin cells: no free site under [$bterm getName] in the $depth spine rows next to it"
        }
        incr moved
      }
      $net setDoNotTouch 1
      incr held
    }
  }
}
utl::info FLW 942 "pin cells: $moved cells fixed under $held pins over the slices, they and their nets kept from repair"
utl::info FLW 1087 "pin cells: $freed strap keep-out blockages cut back to the span of a port cell"
utl::info FLW 938 [format "pin cells: M1 bars at most %.3f um from their pin's track" [expr {$worst / double([$block getDbUnitsPerMicron])}]]
