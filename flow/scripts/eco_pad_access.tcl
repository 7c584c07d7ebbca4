# ============================================================================
# eco_pad_access.tcl : cells moved off the grid's via stack pads, routed again
# ============================================================================
#
# Runs on 5_4_eco.odb after eco_hold_buffers.tcl (the slice's ECO stage) and
# writes it back. The grid joins each M2 rail to the straps above it by via
# stacks whose M3 pads lie wrong-way over the rail. A pin drawn on M2 next to
# a rail, such as the scan enable of SDFHx1, can only be reached by a V2 on
# that track, and under a pad any such via lies 14 nm from it. Where the
# router found no other way, it leaves a spacing marker against the supply.
#
# The step runs the router's checker over the die. For each marker between a
# signal net and a supply net it takes the cells of that signal net within
# 0.5 um of the marker whose M2 pins lie under the pads, and moves each by
# the fewest sites, in its row or up to two rows away, to a free place where
# no signal pin drawn on M2 lies under an M3 supply shape on its rail,
# widened by ECO_PAD_MARGIN um on each side (by default 0.072, two M3
# tracks). The nets of the moved cells lose their wires and are routed
# again (incremental global route on ECO_ROUTING_LAYERS, then the detailed
# router). The step fails on a marker without such a cell, on a cell that
# has no such place, on any checker marker against a supply net after the
# route, on more checker markers than before, on a net without wires, or on
# a negative slack after extraction.
#
# Options (environment):
#   ECO_ROUTING_LAYERS  bottom and top routing layer of the global route
#   ECO_PAD_MARGIN      margin of the pads on each side (um)
#   ECO_SPEF            parasitics of the database read (eco_load.tcl)

set eco_database 5_4_eco.odb
set eco_sdc      5_4_eco.sdc
set eco_required {ECO_ROUTING_LAYERS RCX_RULES}
source [file dirname [info script]]/eco_load.tcl
source [file dirname [info script]]/eco_checker.tcl
set label "eco pad access"

set dbu       [$block getDbUnitsPerMicron]
set margin    [expr {round(([info exists ::env(ECO_PAD_MARGIN)] ? $::env(ECO_PAD_MARGIN) : 0.072) * $dbu)}]
set reach     [expr {round(0.5 * $dbu)}]
set m2        [[ord::get_db_tech] findLayer M2]
set m3        [[ord::get_db_tech] findLayer M3]

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set markers [checker_run $block $::env(REPORTS_DIR)/5_4_eco_pad_before.rpt $label]
set supply  [supply_markers $markers]
utl::info FLW 1088 [format "%s: %d of %d checker markers between signal and supply nets; setup %.1f ps, hold %.1f ps before" \
  $label [llength $supply] [llength $markers] $setup_before $hold_before]
if {[llength $supply] == 0} {
  # The wires are unchanged, so the input parasitics serve
  file copy -force $spef $::env(RESULTS_DIR)/5_4_eco_pad.spef
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# ============================================================================
# Geometry
# ============================================================================

# M3 boxes of the supply nets' special wiring, each {xl yl xh yh}
set pads {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        lassign [$wire getViaXY] vx vy
        set via [$wire getBlockVia]
        if {$via eq "NULL"} { set via [$wire getTechVia] }
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $m3} continue
          lappend pads [list [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
                             [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
        }
      } elseif {[$wire getTechLayer] eq $m3} {
        lappend pads [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
if {[llength $pads] == 0} { utl::error FLW 1089 "$label: the supply nets have no M3 shapes" }

# Pads by the row boundary they sit on, for quick lookup
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set pads_by_y [dict create]
foreach pad $pads {
  lassign $pad xl yl xh yh
  dict lappend pads_by_y [expr {($yl + $yh) / 2}] $pad
}

# The M2 boxes of an instance's signal pins, in the die's coordinates. A
# row cell stands in R0, MX, MY or R180; its box's lower left corner is its
# location.
proc pin_boxes_m2 {inst m2} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] bx by
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    utl::error FLW 1098 "eco pad access: [$inst getName] stands in $orient"
  }
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m2} continue
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xl yl xh yh
        if {$flip_x} { lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh }
        if {$flip_y} { lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh }
        lappend boxes [list [expr {$bx + $xl}] [expr {$by + $yl}] [expr {$bx + $xh}] [expr {$by + $yh}]]
      }
    }
  }
  return $boxes
}

# How far the M2 pins lie under the supply's M3 pads: for each pin box, the
# length of its x-extent under the union of the pads within 0.1 um of it in
# y, each pad widened by the margin on both sides; summed over the boxes
proc pad_overlap {boxes pads_by_y margin} {
  set total 0
  foreach box $boxes {
    lassign $box xl yl xh yh
    set spans {}
    dict for {y row_pads} $pads_by_y {
      if {$y < $yl - 100 || $y > $yh + 100} continue
      foreach pad $row_pads {
        lassign $pad pl - ph
        set low  [expr {max($xl, $pl - $margin)}]
        set high [expr {min($xh, $ph + $margin)}]
        if {$high > $low} { lappend spans [list $low $high] }
      }
    }
    set reach $xl
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      set low [expr {max($low, $reach)}]
      if {$high > $low} {
        incr total [expr {$high - $low}]
        set reach $high
      }
    }
  }
  return $total
}

# ============================================================================
# Cells to move
# ============================================================================

set movers [dict create]
foreach marker $supply {
  lassign $marker signals - box
  lassign $box mxl myl mxh myh
  set found 0
  foreach name $signals {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      set ibox [$inst getBBox]
      if {[$ibox xMax] < $mxl - $reach || [$ibox xMin] > $mxh + $reach} continue
      if {[$ibox yMax] < $myl - $reach || [$ibox yMin] > $myh + $reach} continue
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
      # Only a cell whose own M2 pins lie under the pads moves
      if {[pad_overlap [pin_boxes_m2 $inst $m2] $pads_by_y $margin] == 0} continue
      dict set movers [$inst getName] $inst
      incr found
    }
  }
  if {$found == 0} {
    utl::error FLW 1090 [format "%s: no movable cell of %s with M2 pins under the pads within 0.5 um of the marker at (%.3f, %.3f) um" \
      $label [join $signals ", "] [expr {$mxl / double($dbu)}] [expr {$myl / double($dbu)}]]
  }
}

# ============================================================================
# Move
# ============================================================================

lassign $::env(ECO_ROUTING_LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -start_incremental
remove_fillers

# Occupied spans by row, from every placed cell but the movers
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $movers [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc span_free {taken y left right} {
  if {![dict exists $taken $y]} { return 1 }
  foreach span [dict get $taken $y] {
    lassign $span low high
    if {$left < $high && $right > $low} { return 0 }
  }
  return 1
}

set dirty {}
dict for {name inst} $movers {
  set ibox   [$inst getBBox]
  # The box's numbers, since the box follows the cell when it moves
  set box    [dict create xMin [$ibox xMin] yMin [$ibox yMin] yMax [$ibox yMax]]
  set width  [expr {[$ibox xMax] - [$ibox xMin]}]
  set home   [$inst getLocation]
  set orient [$inst getOrient]
  set before [pad_overlap [pin_boxes_m2 $inst $m2] $pads_by_y $margin]
  # Candidates by distance: each row within two of the cell's, each site
  # within 3 um, nearest first
  set candidates {}
  dict for {y rows} $rows_by_y {
    if {abs($y - [dict get $box yMin]) > 2 * ([dict get $box yMax] - [dict get $box yMin])} continue
    foreach row $rows {
      set rbox [$row getBBox]
      set site [[$row getSite] getWidth]
      for {set k -60} {$k <= 60} {incr k} {
        set x [expr {[$rbox xMin] + (([dict get $box xMin] - [$rbox xMin]) / $site + $k) * $site}]
        if {$x < [$rbox xMin] || $x + $width > [$rbox xMax]} continue
        set cost [expr {abs($x - [dict get $box xMin]) + abs($y - [dict get $box yMin])}]
        lappend candidates [list $cost $x $y [$row getOrient]]
      }
    }
  }
  set placed 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost x y row_orient
    if {$cost == 0} continue
    if {![span_free $taken $y $x [expr {$x + $width}]]} continue
    $inst setOrient $row_orient
    $inst setLocation $x $y
    if {[pad_overlap [pin_boxes_m2 $inst $m2] $pads_by_y $margin] > 0} continue
    dict lappend taken $y [list $x [expr {$x + $width}]]
    set placed 1
    utl::info FLW 1091 [format "%s: %s (%s) moved %.3f um in x and %.3f um in y; its M2 pins were %.3f um under the pads" \
      $label $name [[$inst getMaster] getName] [expr {($x - [dict get $box xMin]) / double($dbu)}] \
      [expr {($y - [dict get $box yMin]) / double($dbu)}] [expr {$before / double($dbu)}]]
    break
  }
  if {!$placed} {
    $inst setOrient $orient
    $inst setLocation {*}$home
    utl::error FLW 1092 "$label: no free place for $name within 3 um and two rows with its M2 pins clear of the pads"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend dirty $net }
  }
}
set dirty [lsort -unique $dirty]
foreach net $dirty {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
check_placement -verbose
utl::info FLW 1093 "$label: [dict size $movers] cells moved, [llength $dirty] nets to route again"

# ============================================================================
# Route
# ============================================================================

global_route -end_incremental
set markers_before [llength $markers]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_pad_drc.rpt -verbose 1
set route_markers [detailed_route_num_drvs]
filler_placement $::env(FILL_CELLS)
global_connect

set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr open }
}

set markers [checker_run $block $::env(REPORTS_DIR)/5_4_eco_pad_after.rpt $label]
set supply  [supply_markers $markers]
utl::info FLW 1094 "$label: after the route, $route_markers router markers, [llength $markers] checker markers ($markers_before before), [llength $supply] against a supply net, $open nets without wires"
if {[llength $supply] > 0 || [llength $markers] > $markers_before || $open > 0} {
  utl::error FLW 1095 "$label: the route left markers against the supply, added markers or left nets without wires"
}

lassign [eco_write_and_time $::env(RESULTS_DIR)/5_4_eco_pad.spef] setup hold
utl::info FLW 1096 [format "%s: setup %.1f ps, hold %.1f ps after (%.1f, %.1f before)" $label $setup $hold $setup_before $hold_before]
if {$setup < 0 || $hold < 0} {
  utl::error FLW 1097 "$label: slack below zero after the route"
}
