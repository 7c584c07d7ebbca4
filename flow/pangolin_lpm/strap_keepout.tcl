# ============================================================================
# strap_keepout.tcl : no standard cell under the M7 straps' via stacks
# ============================================================================
#
# POST_PDN hook. pdn.tcl joins every M2 rail to each M7 strap it crosses by
# a via stack whose M3 pad is 0.522 x 0.034 um, laid wrong-way across 14 M3
# tracks. A cell under a strap has its pins within a few tracks of two such
# pads, and the router cannot always reach them there without breaking M3
# spacing to the pads. A placement blockage over each strap, one site wider
# on each side and one row tall, keeps every cell out from under the
# stacks: up to 0.756 um of every 5 um, 14.5% of the rows' area on top
# run 41's floorplan (run record 25).
# pin_cells.tcl removes the blockage of a row where a port cell must stand
# under its pin, and strap_keepout_fill.tcl releases them all before the
# fillers.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m7    [[ord::get_db_tech] findLayer M7]
lassign $::env(TOP_M7_STRAPS) strap_width strap_pitch strap_offset
set strap_width [expr {round($strap_width * $dbu)}]

# Strap spans in x, from the grid as built
set strap_spans {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1084 "strap keep-out: no $name net"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
      if {[$wire getDX] != $strap_width || [$wire getDY] <= [$wire getDX]} continue
      lappend strap_spans [list [$wire xMin] [$wire xMax]]
    }
  }
}
set strap_spans [lsort -unique -integer -index 0 $strap_spans]
if {[llength $strap_spans] == 0} {
  utl::error FLW 1085 "strap keep-out: no M7 strap of [expr {$strap_width / double($dbu)}] um found"
}

# Fixed cells in rows (endcaps and taps) by row: a blockage stops short of
# them, since a fixed cell must stand in rows, and they have no signal pins
set fixed [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

# The parts of [left, right] clear of the spans
proc clear_parts {left right spans} {
  set parts [list [list $left $right]]
  foreach span $spans {
    lassign $span low high
    set next {}
    foreach part $parts {
      lassign $part a b
      if {$high <= $a || $low >= $b} {
        lappend next $part
        continue
      }
      if {$low > $a} { lappend next [list $a $low] }
      if {$high < $b} { lappend next [list $high $b] }
    }
    set parts $next
  }
  return $parts
}

# One blockage a row and strap, on whole sites
set blockages 0
set spared    0
set rows      0
set widest    0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set site  [[$row getSite] getWidth]
  set x0    [$box xMin]
  set hit   0
  foreach span $strap_spans {
    lassign $span low high
    set left  [expr {$x0 + int(floor(double($low - $site - $x0) / $site)) * $site}]
    set right [expr {$x0 + int(ceil(double($high + $site - $x0) / $site)) * $site}]
    set left  [expr {max($left, [$box xMin])}]
    set right [expr {min($right, [$box xMax])}]
    if {$right <= $left} continue
    set spans {}
    if {[dict exists $fixed [$box yMin]]} {
      set spans [dict get $fixed [$box yMin]]
    }
    set parts [clear_parts $left $right $spans]
    if {[llength $parts] != 1 || [lindex $parts 0] ne [list $left $right]} {
      incr spared
    }
    foreach part $parts {
      lassign $part a b
      if {$b - $a < $site} continue
      odb::dbBlockage_create $block $a [$box yMin] $b [$box yMax]
      set widest [expr {max($widest, $b - $a)}]
      incr blockages
      set hit 1
    }
  }
  incr rows $hit
}

utl::info FLW 1086 [format "strap keep-out: %d M7 straps, %d placement blockages in %d rows, up to %.3f um wide, %d cut short at fixed cells" \
  [llength $strap_spans] $blockages $rows [expr {$widest / double($dbu)}] $spared]
