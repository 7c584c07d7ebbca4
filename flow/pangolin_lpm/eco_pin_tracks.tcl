# ============================================================================
# eco_pin_tracks.tcl : edge pins onto the track of their routed wire
# ============================================================================

# Runs on 5_4_eco.odb after the via respacing and writes it back. The
# detailed router runs each north and south pin net's long M7 wire on the
# track where its cell's via stack reaches M7, and where that is not the
# pin's own track it joins the pin by an M6 jog and two V6 cuts over the
# slice, which reserves M6 there, so each such jog shorts with the slice's
# obstruction or supply pin (57 nets in top runs 28 to 30). Each jogged pin
# moves one track onto its wire, and the jog, its cuts and the M7 pieces
# between the jog and the pin go. The pins stay on M7 tracks, one track or
# more apart and clear of the straps, and no wire changes between the jog
# and the spine.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set m6    [$tech findLayer M6]
set m7    [$tech findLayer M7]
set pitch [$m7 getPitch]

# Jogs count where they stand over a slice, whose M6 is reserved
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
}
proc over_block {x y blocks} {
  foreach box $blocks {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  return 0
}

# Wire as a list of paths: layer, wire type, and its points, vias and
# patches. The decoder does not hand out a patch's offsets in Tcl, so they
# are read from the wire's own data, the n-th patch code with the n-th RECT.
# A wire with other codes (junctions, terminals, rules) returns nothing.
proc read_paths {wire} {
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      set offsets {}
      for {set word 0} {$word < 4} {incr word} {
        lappend offsets [$wire getData [expr {$index + $word}]]
      }
      lappend patches $offsets
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  set patch 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    switch $op \
      $odb::dbWireDecoder_PATH {
        if {$path ne {}} { lappend paths $path }
        set path [list [$decoder getLayer] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_POINT {
        lappend path [list point {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend path [list point_ext {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend path [list tech_via [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend path [list via [$decoder getVia]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend path [list rect {*}[lindex $patches $patch]]
        incr patch
      } \
      default {
        return {}
      }
  }
  if {$path ne {}} { lappend paths $path }
  if {$patch != [llength $patches]} { return {} }
  return $paths
}

proc write_paths {wire paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer type
    $encoder newPath $layer $type
    foreach item [lrange $path 2 end] {
      switch [lindex $item 0] {
        point     { $encoder addPoint [lindex $item 1] [lindex $item 2] }
        point_ext { $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3] }
        tech_via  { $encoder addTechVia [lindex $item 1] }
        via       { $encoder addVia [lindex $item 1] }
        rect      { $encoder addRect {*}[lrange $item 1 4] }
      }
    }
  }
  $encoder end
}

# Points of a path, with a point's x or y left as the one before it
proc path_points {path} {
  set points {}
  foreach item [lrange $path 2 end] {
    if {[lindex $item 0] in {point point_ext}} {
      lappend points [lrange $item 1 end]
    }
  }
  return $points
}

proc path_vias {path} {
  foreach item [lrange $path 2 end] {
    if {[lindex $item 0] in {tech_via via}} { return 1 }
  }
  return 0
}

# Edge pins and the strap columns on M7
set edge_pins {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} continue
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box getTechLayer] ne $m7} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  lappend edge_pins [list $bterm $box]
}

set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m7} {
        lappend straps [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
}

# A track is free when no other pin on the same edge stands on it and no
# strap lies within the layer's spacing. A neighbour one track away is
# spaced as two wires on adjacent tracks are.
proc track_free {x half self pins straps pitch spacing} {
  lassign $self self_bterm self_box
  foreach other $pins {
    lassign $other bterm box
    if {$bterm eq $self_bterm || [$box yMin] != [$self_box yMin]} continue
    if {abs(([$box xMin] + [$box xMax]) / 2 - $x) < $pitch} { return 0 }
  }
  foreach strap $straps {
    lassign $strap low high
    if {$x + $half + $spacing > $low && $x - $half - $spacing < $high} { return 0 }
  }
  return 1
}

# Jogs at the pin end
set moved 0
set skipped 0
foreach entry $edge_pins {
  lassign $entry bterm box
  set net  [$bterm getNet]
  set wire [$net getWire]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set north [expr {[$box yMax] >= [$die yMax]}]

  set paths [read_paths $wire]
  if {$paths eq {}} {
    utl::warn FLW 1010 "pin tracks: [$net getName] has wire codes that are not rewritten here"
    incr skipped
    continue
  }

  # The M6 jog over a slice, from the wire's track to the pin's
  set jog_y ""
  set wire_x ""
  foreach path $paths {
    lassign $path layer
    if {$layer ne $m6 || [path_vias $path]} continue
    set points [path_points $path]
    if {[llength $points] != 2} continue
    lassign [lindex $points 0] x1 y1
    lassign [lindex $points 1] x2 y2
    if {$y1 != $y2} continue
    if {![over_block $x1 $y1 $blocks]} continue
    if {$x1 == $pin_x} { set wire_x $x2 } elseif {$x2 == $pin_x} { set wire_x $x1 } else continue
    set jog_y $y1
  }
  if {$jog_y eq ""} continue
  if {abs($wire_x - $pin_x) != $pitch} {
    utl::warn FLW 1011 "pin tracks: [$net getName] jogs [expr {$wire_x - $pin_x}] dbu at the edge, left as routed"
    incr skipped
    continue
  }

  set half [expr {([$box xMax] - [$box xMin]) / 2}]
  if {![track_free $wire_x $half $entry $edge_pins $straps $pitch [$m7 getSpacing]]} {
    utl::warn FLW 1012 "pin tracks: [$net getName] has no free track at [expr {$wire_x / 1000.0}] um, left as routed"
    incr skipped
    continue
  }

  # New paths: the long wire runs on to the pin's reach, the jog goes
  set reach ""
  set kept {}
  foreach path $paths {
    lassign $path layer type
    set points [path_points $path]
    lassign [lindex $points 0] x1 y1
    set at_jog [expr {$y1 == $jog_y && ($x1 == $pin_x || $x1 == $wire_x)}]
    if {$at_jog && ($layer eq $m6 || [path_vias $path])} continue
    # A piece on the pin's track may also carry the jog's cut at its end
    if {$layer eq $m7 && $x1 == $pin_x && [llength $points] == 2} {
      set low  [expr {min($y1, [lindex $points 1 1])}]
      set high [expr {max($y1, [lindex $points 1 1])}]
      # Pieces beyond the jog, or back from a jog inside the pin's shape
      if {$north && ($low >= $jog_y || ($high == $jog_y && $low >= [$box yMin]))} {
        set end [expr {max($high, $jog_y)}]
        if {$reach eq "" || $end > $reach} { set reach $end }
        continue
      }
      if {!$north && ($high <= $jog_y || ($low == $jog_y && $high <= [$box yMax]))} {
        set end [expr {min($low, $jog_y)}]
        if {$reach eq "" || $end < $reach} { set reach $end }
        continue
      }
    }
    lappend kept $path
  }
  if {$reach ne "" && ($reach < [$box yMin] || $reach > [$box yMax])} {
    set reach ""
  }
  if {$reach eq ""} {
    utl::warn FLW 1013 "pin tracks: [$net getName] has no M7 piece from its jog to the pin, left as routed"
    incr skipped
    continue
  }
  set rewritten {}
  foreach path $kept {
    lassign $path layer type
    if {$layer eq $m7 && ![path_vias $path]} {
      set items {}
      foreach item [lrange $path 2 end] {
        if {[lindex $item 0] in {point point_ext} && [lindex $item 2] == $jog_y} {
          set x [lindex $item 1]
          if {$x eq "*" || $x == $wire_x} { lset item 2 $reach }
        }
        lappend items $item
      }
      set path [list $layer $type {*}$items]
    }
    lappend rewritten $path
  }
  write_paths $wire $rewritten

  set bpin [lindex [$bterm getBPins] 0]
  set shift [expr {$wire_x - $pin_x}]
  set new_box [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $m7 {*}$new_box
  utl::info FLW 1014 "pin tracks: [$net getName] from [expr {$pin_x / 1000.0}] to [expr {$wire_x / 1000.0}] um"
  incr moved
}
utl::info FLW 1015 "pin tracks: $moved edge pins moved onto their wire's track, $skipped left as routed"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
