# ============================================================================
# pdn_sram_vias.tcl : drop M4-M5 vias on SRAM pin ends
# ============================================================================

# Where an M5 strap covers only the end of an SRAM's M4 supply bar, pdngen
# sizes the via's M4 enclosure to the bar's full height (0.096 um). The
# SRAM views have no layout, so the merged GDS holds that enclosure alone,
# and 0.096 um is an even multiple of the M4 width that the deck refuses
# (M4.W.3, 55 vias on node bank 1 in slice run 30). These vias are removed,
# and every bar must still reach a strap of its own net through another.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m4    [$tech findLayer M4]
set width [$m4 getWidth]

array unset ::sram_vias
set removed 0
set kept    0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} continue
      set tall 0
      set lower 0
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $m4} continue
        set lower 1
        set height [expr {[$box yMax] - [$box yMin]}]
        if {$height > $width} { set tall 1 }
      }
      if {!$lower} continue
      if {$tall} {
        odb::dbSBox_destroy $sbox
        incr removed
      } else {
        lappend ::sram_vias([$net getName]) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        incr kept
      }
    }
  }
}
utl::info FLW 960 "pdn: $removed M4-M5 vias with a tall M4 enclosure removed, $kept kept"

# Supply bars left without a via
set bare 0
set bars 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} { utl::error FLW 962 "pdn: [$inst getName] has orientation $orient" }
  set origin [[$inst getTransform] getOffset]
  set sign_x [expr {$orient in {MY R180} ? -1 : 1}]
  set sign_y [expr {$orient in {MX R180} ? -1 : 1}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    set vias [expr {[info exists ::sram_vias([$net getName])] ? $::sram_vias([$net getName]) : {}}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m4} continue
        set xs [lsort -integer [list [expr {$sign_x * [$geometry xMin]}] [expr {$sign_x * [$geometry xMax]}]]]
        set ys [lsort -integer [list [expr {$sign_y * [$geometry yMin]}] [expr {$sign_y * [$geometry yMax]}]]]
        set bar_x1 [expr {[lindex $origin 0] + [lindex $xs 0]}]
        set bar_x2 [expr {[lindex $origin 0] + [lindex $xs 1]}]
        set bar_y1 [expr {[lindex $origin 1] + [lindex $ys 0]}]
        set bar_y2 [expr {[lindex $origin 1] + [lindex $ys 1]}]
        set reached 0
        foreach via $vias {
          lassign $via x1 y1 x2 y2
          if {$x1 < $bar_x2 && $x2 > $bar_x1 && $y1 < $bar_y2 && $y2 > $bar_y1} {
            set reached 1
            break
          }
        }
        if {!$reached} { incr bare }
        incr bars
      }
    }
  }
}
if {$bare > 0} { utl::error FLW 961 "pdn: $bare of $bars SRAM supply bars have no M4-M5 via" }
utl::info FLW 963 "pdn: each of $bars SRAM supply bars keeps an M4-M5 via"
