# ============================================================================
# ir_maps.tcl : static IR drop of one level at scaled load
# ============================================================================

set level   $::env(IR_LEVEL)
set odb     $::env(IR_ODB)
set out     $::env(IR_OUT)
set loads   $::env(IR_LOADS)
set slices  $::env(IR_SLICES)
set feeds   $::env(IR_FEEDS)
set scale   $::env(IR_SCALE)
set supply  0.63

proc fail {message} {
  puts "ir_maps: FAIL $message"
  exit 1
}

if {$level ni {lpm_slice pangolin_lpm}} { fail "unknown level '$level'" }
foreach file [list $odb $loads $slices] {
  if {![file readable $file]} { fail "no input $file" }
}
if {$level eq "lpm_slice" && ![file readable $feeds]} { fail "no slice feeds $feeds" }
if {![string is double -strict $scale] || $scale <= 0} { fail "bad scale '$scale'" }
file mkdir $out

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

# The Liberty file read here holds the kit's units and no cell, so the
# timer gives no instance any power of its own and every load is the one
# set below.
set units [open $out/units.lib w]
puts $units "library (ir_units) {
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1pW\";
  capacitive_load_unit (1,ff);
}"
close $units
read_liberty $out/units.lib
read_db $odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/pangolin_lpm/layer_rc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Supply pins left open, as cells added after the grid leave them until
# the flow's final report joins them
proc open_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $open
}

set joined [llength [open_supply_pins]]
global_connect
set still [open_supply_pins]
if {[llength $still] > 0} {
  fail "[llength $still] supply pins stay open after global_connect, such as [lindex $still 0]"
}
if {$joined > 0} { puts "ir_maps: $level global_connect joined $joined open supply pins" }

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc read_table {file} {
  set rows {}
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    lappend rows [split $line \t]
  }
  close $channel
  return $rows
}

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

# Full load of every slice, cells and SRAMs, from the slice's own run
set slice_power [dict create]
foreach row [read_table $slices] {
  lassign $row instance cells srams
  if {![string is double -strict $cells] || ![string is double -strict $srams]} {
    fail "unreadable row in $slices: $row"
  }
  dict set slice_power $instance [expr {$cells + $srams}]
}
if {[dict size $slice_power] != 8} { fail "$slices holds [dict size $slice_power] slices, not 8" }

set power [dict create]
set kinds [dict create cell 0.0 sram 0.0 slice 0.0]
foreach row [read_table $loads] {
  lassign $row kind name watts
  if {$kind ni {cell sram} || ![string is double -strict $watts]} {
    fail "unreadable row in $loads: $row"
  }
  dict set power $name $watts
  dict set kinds $kind [expr {[dict get $kinds $kind] + $watts}]
}
if {[dict size $power] == 0} { fail "$loads holds no loads" }

set missing 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lpm_slice"} {
    set name [$inst getName]
    if {![dict exists $slice_power $name]} { fail "no full load for slice $name" }
    dict set power $name [dict get $slice_power $name]
    dict set kinds slice [expr {[dict get $kinds slice] + [dict get $slice_power $name]}]
  }
}

set total 0.0
foreach {name watts} $power {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  set scaled [expr {$scale * $watts}]
  set_pdnsim_inst_power -inst $name -power $scaled
  set total [expr {$total + $scaled}]
}
if {$missing > 0} { fail "$missing loads in $loads name no instance of $odb" }

puts [format "ir_maps: %s loads x%.2f: cells %.3f mW, SRAMs %.3f mW, slices %.3f mW, total %.3f mW, %.2f mA" \
  $level $scale [expr {$scale * [dict get $kinds cell] * 1e3}] [expr {$scale * [dict get $kinds sram] * 1e3}] \
  [expr {$scale * [dict get $kinds slice] * 1e3}] [expr {$total * 1e3}] [expr {$total / $supply * 1e3}]]

# ----------------------------------------------------------------------------
# Supply shapes
# ----------------------------------------------------------------------------

proc net_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} { continue }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc covered {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Sources: bumps at the top
# ----------------------------------------------------------------------------

# A 50 um array centred on the block, VDD and VSS alternating like a
# checkerboard, each rail fed over the M9 area of its 25 um pads, as in
# pdn.tcl. Every pad must land on an M9 strap of its own rail.
set sources [dict create VDD {} VSS {}]
if {$level eq "pangolin_lpm"} {
  set pitch 50.0
  set pad   25.0
  set width  [microns [$die dx]]
  set height [microns [$die dy]]
  set columns [expr {int($width / $pitch)}]
  set rows    [expr {int($height / $pitch)}]
  set x0 [expr {[microns [$die xMin]] + ($width  - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {[microns [$die yMin]] + ($height - ($rows - 1) * $pitch) / 2}]

  set m9 [dict create VDD [net_boxes VDD M9] VSS [net_boxes VSS M9]]
  set bare 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      set x [expr {$x0 + $column * $pitch}]
      set y [expr {$y0 + $row * $pitch}]
      set half [expr {round($pad / 2 * $dbu)}]
      set cx [expr {round($x * $dbu)}]
      set cy [expr {round($y * $dbu)}]
      if {![covered [dict get $m9 $net] [expr {$cx - $half}] [expr {$cy - $half}] \
              [expr {$cx + $half}] [expr {$cy + $half}]]} {
        puts [format "ir_maps: %s bump at (%.1f, %.1f) um lands on no M9 strap" $net $x $y]
        incr bare
        continue
      }
      dict lappend sources $net [list $x $y $pad]
    }
  }
  if {$bare > 0} { fail "$bare bumps land on no M9 strap of their rail" }

  # Slice feeds: the V6 vias by which the top's M7 straps reach each
  # slice's M6 straps, in the slice's own coordinates
  set channel [open $feeds.tmp w]
  puts $channel "# slice\tnet\tx_um\ty_um\tsize_um"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lpm_slice"} { continue }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} { fail "slice [$inst getName] is placed $orient" }
    set count 0
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach via [$swire getWires] {
          if {![$via isVia]} { continue }
          if {[$via getTechVia] ne "NULL"} {
            set bottom [[[$via getTechVia] getBottomLayer] getName]
            set top    [[[$via getTechVia] getTopLayer] getName]
          } else {
            set bottom [[[$via getBlockVia] getBottomLayer] getName]
            set top    [[[$via getBlockVia] getTopLayer] getName]
          }
          if {$bottom ne "M6" || $top ne "M7"} { continue }
          set cx [expr {([$via xMin] + [$via xMax]) / 2}]
          set cy [expr {([$via yMin] + [$via yMax]) / 2}]
          if {$cx <= [$box xMin] || $cx >= [$box xMax] || $cy <= [$box yMin] || $cy >= [$box yMax]} { continue }
          set local_x [expr {$orient in {MY R180} ? [$box xMax] - $cx : $cx - [$box xMin]}]
          set local_y [expr {$orient in {MX R180} ? [$box yMax] - $cy : $cy - [$box yMin]}]
          set size [expr {max([$via xMax] - [$via xMin], [$via yMax] - [$via yMin])}]
          puts $channel [format "%s\t%s\t%.3f\t%.3f\t%.3f" [$inst getName] $net \
            [microns $local_x] [microns $local_y] [microns $size]]
          incr count
        }
      }
    }
    if {$count == 0} { fail "no V6 via joins slice [$inst getName] to the top's M7 straps" }
  }
  close $channel
  file rename -force $feeds.tmp $feeds
}

# ----------------------------------------------------------------------------
# Sources: the top's V6 vias on the slice
# ----------------------------------------------------------------------------

# The slice is analysed as its busiest instance, fed where the top's M7
# straps join that instance's M6 straps. Every feed must land on an M6
# strap of its own rail.
if {$level eq "lpm_slice"} {
  set busiest ""
  set most -1.0
  foreach {instance watts} $slice_power {
    if {$watts > $most} {
      set busiest $instance
      set most $watts
    }
  }
  set m6 [dict create VDD [net_boxes VDD M6] VSS [net_boxes VSS M6]]
  set bare 0
  foreach row [read_table $feeds] {
    lassign $row instance net x y size
    if {$instance ne $busiest} { continue }
    if {$net ni {VDD VSS}} { fail "unreadable row in $feeds: $row" }
    set x [expr {$x + [microns [$die xMin]]}]
    set y [expr {$y + [microns [$die yMin]]}]
    set half [expr {round($size / 2 * $dbu)}]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    if {![covered [dict get $m6 $net] [expr {$cx - $half}] [expr {$cy - $half}] \
            [expr {$cx + $half}] [expr {$cy + $half}]]} {
      incr bare
      continue
    }
    dict lappend sources $net [list $x $y $size]
  }
  if {$bare > 0} { fail "$bare feeds of $busiest land on no M6 strap of their rail in $odb" }
  puts "ir_maps: lpm_slice fed as $busiest, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS vias"
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net {VDD VSS} {
  if {[llength [dict get $sources $net]] == 0} { fail "no sources on $net" }
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set vsrc [open $out/$net.vsrc w]
  foreach source [dict get $sources $net] {
    lassign $source x y size
    puts $vsrc [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $voltage]
  }
  close $vsrc

  check_power_grid -net $net -error_file $out/$net.grid.rpt
  analyze_power_grid -net $net -vsrc $out/$net.vsrc \
    -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.rpt
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The worst drop is read back from the voltages at the loads' pins
set channel [open $out/result.tsv w]
puts $channel [format "# die %.3f %.3f %.3f %.3f um" [microns [$die xMin]] [microns [$die yMin]] \
  [microns [$die xMax]] [microns [$die yMax]]]
puts $channel "# level\tnet\tworst_mv\tworst_pct\tx_um\ty_um\tpin\tload_mw\tsources\tsupply_v\tscale"
foreach net {VDD VSS} {
  set report $out/$net.voltage.csv
  if {![file exists $report]} { fail "$report is missing" }
  set input [open $report r]
  gets $input
  set worst -1.0
  set where ""
  set count 0
  set seen [dict create]
  while {[gets $input line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} { fail "unreadable line in $report: $line" }
    lassign $fields instance terminal layer x y volts
    if {![string is double -strict $volts]} { fail "unreadable line in $report: $line" }
    dict set seen $instance 1
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [list $x $y $instance/$terminal]
    }
    incr count
  }
  close $input
  if {$count == 0} { fail "$report holds no loads" }

  # A load whose pins the analysis did not reach is dropped without a word
  set lost {}
  set lost_power 0.0
  foreach {name watts} $power {
    if {$watts > 0 && ![dict exists $seen $name]} {
      lappend lost $name
      set lost_power [expr {$lost_power + $scale * $watts}]
    }
  }
  if {[llength $lost] > 0} {
    fail [format "%s: %d loads (%.3f mW) have no pin on the grid, such as %s" $net [llength $lost] \
      [expr {$lost_power * 1e3}] [lindex $lost 0]]
  }
  lassign $where x y pin
  set percent [expr {100 * $worst / $supply}]
  puts $channel [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\t%.3f\t%d\t%.3f\t%.3f" $level $net \
    [expr {$worst * 1e3}] $percent $x $y $pin [expr {$total * 1e3}] [llength [dict get $sources $net]] \
    $supply $scale]
  puts [format "ir_maps: %s %s worst drop %.2f mV, %.3f%% of %.2f V, at %s (%s, %s) um" \
    $level $net [expr {$worst * 1e3}] $percent $supply $pin $x $y]
}
close $channel
