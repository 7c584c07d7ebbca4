# ============================================================================
# eco_guides.tcl : guides and held wires for the nets that an ECO routes
# ============================================================================
#
# Sourced by eco_clock_nets.tcl and eco_hold_buffers.tcl once the routed
# database is loaded, and by the top's global route for its clock guides.
# An ECO stage on the routed top routes only the nets that it changed (run
# record 19):
#
# * It writes their guides itself, and no global route runs: a global route
#   in a new session rewrote the guides of 4,575 nets that the ECO had not
#   touched, for one cell moved (top run 33's ECO database).
# * Every other signal net is held: it is made special for the route, with
#   its wires copied into special wires, so that the detailed router sees
#   them as fixed shapes and neither routes nor checks them; their own
#   wires are detached meanwhile and attached again after the route. Left
#   as ordinary routed nets, the router skips them in its first passes but
#   still builds every one of them in each of its workers, reports their
#   own markers (342 in a tenth of the die) and stopped on a pin of one of
#   them without an access point (DRT-1231) 13 minutes in.
# * The router runs without its own pin access step (-no_pin_access) and
#   takes the access points stored in the database: with the step and the
#   nets held, it crashed writing access points back (signal 11 in
#   updateDbAccessPoints) once the route had ended. A stage that adds
#   cells runs pin_access first, before any net is held.
#
# A guide is a list {layer xl yl xh yh} in database units.

set ::eco_tech [ord::get_db_tech]
set ::eco_grid [[ord::get_db_block] getGCellGrid]
set ::eco_pitch_x [expr {[lindex [$::eco_grid getGridX] 1] - [lindex [$::eco_grid getGridX] 0]}]
set ::eco_pitch_y [expr {[lindex [$::eco_grid getGridY] 1] - [lindex [$::eco_grid getGridY] 0]}]

# The net's own guides
proc eco_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $guides
}

# Replaces the net's guides and destroys its wires
proc eco_write_guides {net guides} {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer xl yl xh yh
    set tech_layer [$::eco_tech findLayer $layer]
    if {$tech_layer eq "NULL"} { utl::error FLW 1050 "eco guides: no layer $layer" }
    odb::dbGuide_create $net $tech_layer $tech_layer [odb::new_Rect $xl $yl $xh $yh] 0
  }
}

# The gcell-aligned box {xl yl xh yh} around a point
proc eco_gcell {x y} {
  set xl [expr {($x / $::eco_pitch_x) * $::eco_pitch_x}]
  set yl [expr {($y / $::eco_pitch_y) * $::eco_pitch_y}]
  return [list $xl $yl [expr {$xl + $::eco_pitch_x}] [expr {$yl + $::eco_pitch_y}]]
}

proc eco_stack {layers box} {
  return [lmap layer $layers { concat $layer $box }]
}

# Clock nets: every guide on M2 or M3 longer than one gcell moves two layers
# up (same preferred direction), with a stack of M2 to M5 at each of its end
# gcells so that the router can drop to the pins. Other guides stay.
proc eco_lifted_guides {guides} {
  set lift [dict create M2 M4 M3 M5]
  set result {}
  foreach guide $guides {
    lassign $guide layer xl yl xh yh
    set long_x [expr {$xh - $xl > $::eco_pitch_x}]
    set long_y [expr {$yh - $yl > $::eco_pitch_y}]
    if {![dict exists $lift $layer] || !($long_x || $long_y)} {
      lappend result $guide
      continue
    }
    lappend result [list [dict get $lift $layer] $xl $yl $xh $yh]
    if {$long_x} {
      set ends [list [list $xl $yl [expr {$xl + $::eco_pitch_x}] $yh] [list [expr {$xh - $::eco_pitch_x}] $yl $xh $yh]]
    } else {
      set ends [list [list $xl $yl $xh [expr {$yl + $::eco_pitch_y}]] [list $xl [expr {$yh - $::eco_pitch_y}] $xh $yh]]
    }
    foreach end $ends {
      lappend result {*}[eco_stack {M2 M3 M4 M5} $end]
    }
  }
  return [lsort -unique $result]
}

# Nets whose pins changed: the old guides stay, and each pin outside them
# gets a stack of M1 to M4 over the box from its gcell to the nearest old
# guide. A new net (no old guides) gets the stack over the box of all its
# pins' gcells.
proc eco_patched_guides {net old_guides} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set layers {M1 M2 M3 M4}
  if {[llength $old_guides] == 0} {
    set boxes [lmap point $points { eco_gcell {*}$point }]
    set xl [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set yl [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set xh [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set yh [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    return [eco_stack $layers [list $xl $yl $xh $yh]]
  }
  set result $old_guides
  foreach point $points {
    lassign $point x y
    set best {}
    set best_distance -1
    foreach guide $old_guides {
      lassign $guide layer gxl gyl gxh gyh
      set dx [expr {$x < $gxl ? $gxl - $x : ($x > $gxh ? $x - $gxh : 0)}]
      set dy [expr {$y < $gyl ? $gyl - $y : ($y > $gyh ? $y - $gyh : 0)}]
      if {$best_distance < 0 || $dx + $dy < $best_distance} {
        set best_distance [expr {$dx + $dy}]
        set best [list $gxl $gyl $gxh $gyh]
      }
    }
    if {$best_distance == 0} continue
    # From the pin's gcell to the gcell of the nearest old guide's edge
    lassign $best gxl gyl gxh gyh
    set nx [expr {min(max($x, $gxl), $gxh - 1)}]
    set ny [expr {min(max($y, $gyl), $gyh - 1)}]
    set a [eco_gcell $x $y]
    set b [eco_gcell $nx $ny]
    set box [list [expr {min([lindex $a 0], [lindex $b 0])}] [expr {min([lindex $a 1], [lindex $b 1])}] \
                  [expr {max([lindex $a 2], [lindex $b 2])}] [expr {max([lindex $a 3], [lindex $b 3])}]]
    lappend result {*}[eco_stack $layers $box]
  }
  return [lsort -unique $result]
}

# Wire length by layer (database units), from the net's wire
proc eco_layer_length {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $lengths }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne {}} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $length
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$bottom eq $layer ? [[$via getTopLayer] getName] : $bottom}]
    }
  }
  return $lengths
}

proc eco_length_text {lengths} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend parts [format "%s %.1f" $layer [expr {double([dict get $lengths $layer]) / $dbu}]]
  }
  return [join $parts ", "]
}

# ============================================================================
# Held nets
# ============================================================================

# Makes every signal net special except those in keep (net objects), with
# its wire's segments, vias and patches copied into a special wire.
# The wire is detached from the net and kept. Returns {held kept}, with
# held {net wire_length wire guides ...} and kept {net wire_length copy
# ...} for eco_release_nets. Where regions (boxes {xl yl xh yh} in database
# units) are given, they take the place of the routed nets' guides in the
# choice of neighbours.
proc eco_hold_nets {block keep {regions {}}} {
  set skip [dict create]
  foreach net $keep { dict set skip [$net getName] 1 }
  # Neighbours stay in the router's view with their wires, so that its
  # checker sees every spacing between them and the new wires: held as
  # special shapes, a neighbour's M3 wire was left 1 corner spacing short
  # of a rerouted clock net, which sign-off's routing check found (top run
  # 34, run record 19). A neighbour is a net whose wire's box comes within
  # two gcells of a guide of a net to route (or of a region given), its
  # guides' box taken as its wire's.
  set margin [expr {2 * max($::eco_pitch_x, $::eco_pitch_y)}]
  if {[llength $regions] == 0} {
    foreach net $keep {
      foreach guide [eco_guides $net] { lappend regions [lrange $guide 1 4] }
    }
  }
  set boxes {}
  foreach region $regions {
    lassign $region xl yl xh yh
    lappend boxes [list [expr {$xl - $margin}] [expr {$yl - $margin}] [expr {$xh + $margin}] [expr {$yh + $margin}]]
  }
  set all [lindex $boxes 0]
  foreach box $boxes {
    set all [list [expr {min([lindex $all 0], [lindex $box 0])}] [expr {min([lindex $all 1], [lindex $box 1])}] \
                  [expr {max([lindex $all 2], [lindex $box 2])}] [expr {max([lindex $all 3], [lindex $box 3])}]]
  }
  lassign $all axl ayl axh ayh
  set kept {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  set held {}
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    # The router reads a special net's guides too and stops on them
    # (DRT-0218), so they are kept aside. Their box, which holds the
    # net's wire, decides whether the net is a neighbour.
    set guides {}
    set gxl {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] $box [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
      if {$gxl eq {}} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] gxl gyl gxh gyh
      } else {
        set gxl [expr {min($gxl, [$box xMin])}]
        set gyl [expr {min($gyl, [$box yMin])}]
        set gxh [expr {max($gxh, [$box xMax])}]
        set gyh [expr {max($gyh, [$box yMax])}]
      }
    }
    if {$wire ne "NULL" && $gxl ne {} && $gxl <= $axh && $gxh >= $axl && $gyl <= $ayh && $gyh >= $ayl} {
      set near 0
      foreach box $boxes {
        lassign $box xl yl xh yh
        if {$gxl <= $xh && $gxh >= $xl && $gyl <= $yh && $gyh >= $yl} {
          set near 1
          break
        }
      }
      if {$near} {
        # The router writes every routed net in its view back, and the
        # neighbours' wires came back changed: 31 corner spacing misses
        # among them at sign-off (top run 34's second trial). A copy of
        # each wire, outside any net, is attached again after the route.
        set copy [odb::dbWire_create $block]
        $copy append $wire
        lappend kept $net [$wire length] $copy
        continue
      }
    }
    $net clearGuides
    $net setSpecial
    if {$wire eq "NULL"} {
      lappend held $net -1 NULL $guides
      continue
    }
    lappend held $net [$wire length] $wire $guides
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set shape [odb::dbWirePathShape_shape_get $pshape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    # Patches: a rectangle relative to the last point, on the current layer
    $decoder begin $wire
    set last {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_POINT} {
        set last [lrange [$decoder getPoint] 0 1]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        set last [lrange [$decoder getPoint_ext] 0 1]
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        set index [$decoder getJunctionId]
        lassign $last x y
        set deltas [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]
        lassign $deltas x1 y1 x2 y2
        odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
          [expr {$x + $x2}] [expr {$y + $y2}] NONE
        incr shapes
      }
    }
    # The wire itself stays in the block, out of the router's reach
    $wire detach
  }
  utl::info FLW 1051 "eco guides: [expr {[llength $held] / 4}] nets held with $shapes shapes, [expr {[llength $kept] / 3}] neighbouring nets left in the route with their wires"
  return [list $held $kept]
}

# Releases the nets of eco_hold_nets: each held net and each neighbour gets
# its own wire (and a held net its guides) back, and any wire that the
# router gave a held net is removed and counted.
proc eco_release_nets {held kept} {
  set rewired 0
  set changed 0
  set rewritten 0
  foreach {net length copy} $kept {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire length] != $length} { incr rewritten }
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    $copy attach $net
    if {[[$net getWire] length] != $length} { incr changed }
  }
  foreach {net length wire guides} $held {
    $net destroySWires
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
    if {$wire ne "NULL"} {
      $wire attach $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper term
      set created [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $created setIsJumper $jumper
      $created setIsConnectedToTerm $term
    }
    set now [$net getWire]
    if {($now eq "NULL" ? -1 : [$now length]) != $length} { incr changed }
  }
  if {$changed > 0} { utl::error FLW 1052 "eco guides: $changed held nets did not get their wires back" }
  utl::info FLW 1053 "eco guides: [expr {[llength $held] / 4}] nets released with their own wires ($rewired had a wire from the router, removed), [expr {[llength $kept] / 3}] neighbours given their own wires back ($rewritten had come back from the router with another length)"
}

# Markers of the router's report that involve the nets given, and all.
# Returns {ours total}. Names compare without their escapes.
proc eco_route_markers {report nets} {
  if {![file readable $report]} { utl::error FLW 1056 "eco guides: $report cannot be read" }
  set names [dict create]
  foreach net $nets { dict set names [string map {\\ {}} [$net getName]] 1 }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set total 0
  set ours 0
  foreach line [split $text "\n"] {
    if {[string match "violation type:*" $line]} {
      incr total
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:(\S+)} $sources] {
        if {[string match net:* $source]} continue
        if {[dict exists $names [string map {\\ {}} $source]]} {
          incr ours
          break
        }
      }
    }
  }
  return [list $ours $total]
}

# ============================================================================
# Route of the given nets
# ============================================================================

# Routes the nets given (their guides written, their wires destroyed) with
# every other signal net held, and returns {ours total open}: the router's
# markers that involve them, all its markers, and the names of those left
# without wires. The threshold swaps of an ECO stage can bring masters that
# no cell had at the first route, whose pins have no stored access points:
# their nets stopped the route with DRT-0218 in top run 36. Access points
# are therefore computed first, with every net still in the router's view,
# and the route then takes the stored ones. ECO_DRT_TCL (the layer range)
# is sourced first, and ECO_DRT_END_ITER, where set, ends the route.
# Regions, where given, choose the neighbours (eco_hold_nets).
proc eco_route_nets {block nets report {regions {}}} {
  source $::env(ECO_DRT_TCL)
  pin_access
  lassign [eco_hold_nets $block $nets $regions] held kept
  set drt_args {-no_pin_access}
  if {[info exists ::env(ECO_DRT_END_ITER)] && $::env(ECO_DRT_END_ITER) ne ""} {
    lappend drt_args -droute_end_iter $::env(ECO_DRT_END_ITER)
  }
  detailed_route -output_drc $report -verbose 1 {*}$drt_args
  eco_release_nets $held $kept
  lassign [eco_route_markers $report $nets] ours total
  set open {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
  }
  return [list $ours $total $open]
}
