# ============================================================================
# full_load.tcl : instance power at full load, one level
# ============================================================================

set level  $::env(IR_LEVEL)
set odb    $::env(IR_ODB)
set spef   $::env(IR_SPEF)
set saif   $::env(IR_SAIF)
set scope  $::env(IR_SCOPE)
set out    $::env(IR_OUT)

proc fail {message} {
  puts "full_load: FAIL $message"
  exit 1
}

if {$level ni {lpm_slice pangolin_lpm}} { fail "unknown level '$level'" }
if {![file readable $odb]} { fail "no database $odb" }
if {$saif ne "" && ![file readable $saif]} { fail "no activity file $saif" }
file mkdir $out

# SRAMs at a read every cycle, in W, from the specification
set sram_power [dict create \
  fakeram7_256x32    1.0e-3 \
  fakeram_256x64     1.5e-3 \
  fakeregfile_128x64 1.5e-3 \
  fakeram_256x128    2.5e-3]

# ----------------------------------------------------------------------------
# Libraries at SS
# ----------------------------------------------------------------------------

# Timing groups on output pins, which the timer skips and power never uses
suppress_msg 1212

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}

# Macros stay unlinked, since SRAMs and slices take their power from below
read_db $odb
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power $master]} {
    lappend macros [$inst getName] [dict get $sram_power $master]
  } elseif {[[$inst getMaster] isBlock] && $master ne "lpm_slice"} {
    fail "macro [$inst getName] ($master) has no power estimate"
  }
}

# ----------------------------------------------------------------------------
# Parasitics and clocks
# ----------------------------------------------------------------------------

if {$spef ne "" && [file readable $spef]} {
  read_spef $spef
  set wires "extracted ([file tail $spef])"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# A clock whose port still drives its sinks directly has no tree yet
# (a placed stand-in), and stays ideal: the unbuffered net's slew would
# multiply the flops' internal power.
set clocks {}
foreach {name period} {clk 889 ring_clk 10000} {
  set port [get_ports -quiet $name]
  if {$port eq ""} { continue }
  create_clock -name $name -period $period $port
  set sinks [llength [[[$block findBTerm $name] getNet] getITerms]]
  if {$sinks <= 64} {
    set_propagated_clock [get_clocks $name]
    lappend clocks "$name propagated"
  } else {
    lappend clocks "$name ideal ($sinks sinks on the port net)"
  }
}

# ----------------------------------------------------------------------------
# Names as the bench traced them
# ----------------------------------------------------------------------------

# The bench runs on run-time copies of the netlists in which every escaped
# name is made plain: at each level of the hierarchy in a synthesized
# netlist, over the whole name in a flat final one. Every instance is
# renamed here in memory both ways in turn, and the trace is read after
# each, so that either netlist's trace matches.
proc plain {name} {
  set name [regsub -all {[^A-Za-z0-9_]} $name _]
  if {[regexp {^[0-9]} $name]} { set name n$name }
  return $name
}

set original [dict create]
set by_level [dict create]
set by_whole [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set bare [string map {\\ {}} $name]
  set parts {}
  foreach part [split $bare /] { lappend parts [plain $part] }
  dict set original $inst $name
  dict set by_level $inst [join $parts /]
  dict set by_whole $inst [plain $bare]
}

# A name that another instance holds already keeps its old form in that
# pass: the bench's copy could not have used it either.
proc rename_all {names} {
  set block [ord::get_db_block]
  set clashes 0
  foreach {inst name} $names {
    if {[$inst getName] eq $name} { continue }
    if {[$block findInst $name] ne "NULL"} {
      incr clashes
      continue
    }
    $inst rename $name
  }
  return $clashes
}

# Back by way of unique names, since one instance's plain form can be
# another's original name
proc restore_all {names} {
  set index 0
  foreach {inst name} $names {
    if {[$inst getName] ne $name} { $inst rename ir_restore_[incr index] }
  }
  if {[rename_all $names] > 0} { fail "instance names could not be restored" }
}

proc annotation {file} {
  report_activity_annotation > $file
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set annotated   -1
  set unannotated -1
  foreach line [split $text \n] {
    regexp {^\s*saif\s+([0-9]+)} $line -> annotated
    regexp {^\s*unannotated\s+([0-9]+)} $line -> unannotated
  }
  # The report leaves out the trace's line when it annotated nothing
  if {$unannotated < 0} { fail "no pin counts in $file" }
  if {$annotated < 0} { set annotated 0 }
  return [list $annotated $unannotated]
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

# The slice is measured as each of the eight slices of the bench in turn
if {$level eq "lpm_slice"} {
  set scopes {}
  for {set index 0} {$index < 8} {incr index} { lappend scopes u_slice_$index }
} else {
  set scopes top
}

# Without a trace, every net toggles at this rate against its clock
set global_activity 0.1
set min_share       0.5

set scene   [sta::cmd_scene]
set results {}
foreach instance $scopes {
  if {$saif eq ""} {
    set_power_activity -global -activity $global_activity -duty 0.5
    set share  0.0
    set source "no trace, global activity $global_activity"
  } else {
    set path [expr {$instance eq "top" ? $scope : "$scope/$instance"}]
    foreach names [list $by_level $by_whole] {
      rename_all $names
      read_saif -scope $path $saif
      restore_all $original
    }
    lassign [annotation $out/annotation.txt] annotated unannotated
    set share [expr {$annotated / double(max(1, $annotated + $unannotated))}]
    # A scope or name mismatch leaves pins on the default activity without
    # an error, so too small a share stops the run.
    if {$share < $min_share} {
      fail [format "%s: %d of %d pins annotated from %s" $path $annotated \
        [expr {$annotated + $unannotated}] $saif]
    }
    set source [format "%s under %s, %.1f%% of pins annotated" $saif $path [expr {100 * $share}]]
  }

  set powers {}
  set cells  0.0
  set count  0
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [get_property $cell liberty_cell] eq ""} { continue }
    set power [lindex [sta::instance_power $cell $scene] 3]
    lappend powers [$inst getName] $power
    set cells [expr {$cells + $power}]
    incr count
  }
  set srams 0.0
  foreach {name power} $macros {
    set srams [expr {$srams + $power}]
  }
  lappend results [list $instance $cells $srams $count $share $source $powers]
  puts [format "full_load: %s %s, %d cells %.3f mW, SRAMs %.3f mW, %s" $level $instance \
    $count [expr {$cells * 1e3}] [expr {$srams * 1e3}] $source]
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# Per instance for the busiest slice, whose activity the slice map uses
set busiest [lindex [lsort -real -decreasing -index 1 $results] 0]
lassign $busiest instance cells srams count share source powers

set channel [open $out/load.tsv w]
puts $channel "# database: $odb"
puts $channel "# loads: $level as $instance at full load, SS 0.63 V, in W"
puts $channel "# activity: $source"
puts $channel "# wires: $wires"
puts $channel "# clocks: [join $clocks {, }]"
foreach {name power} $powers {
  puts $channel "cell\t$name\t$power"
}
foreach {name power} $macros {
  puts $channel "sram\t$name\t$power"
}
close $channel

set channel [open $out/totals.tsv w]
puts $channel "# instance\tcells_w\tsrams_w\tcells\tannotated"
foreach result $results {
  lassign $result instance cells srams count share
  puts $channel [format "%s\t%.6e\t%.6e\t%d\t%.4f" $instance $cells $srams $count $share]
}
close $channel

puts [format "full_load: wrote %s/load.tsv as %s, %.3f mW" $out $instance [expr {($cells + $srams) * 1e3}]]
