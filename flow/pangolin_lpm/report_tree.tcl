# ============================================================================
# report_tree.tcl : top clock insertion delay and skew, one corner
# ============================================================================

# Run by rules.mk (target top-clock-report) once a corner, because a session
# with several corners mixes their latencies. A slice's registers are
# clocked at the arrival on its clk pin plus the clock tree path of its view.

foreach name {TREE_ODB TREE_SDC TREE_CORNER TREE_LIBS TREE_SLICE_LIB PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "report_tree: ERROR: $name is not set"
    exit 1
  }
}
foreach path [list $::env(TREE_ODB) $::env(TREE_SDC) $::env(TREE_SLICE_LIB)] {
  if {![file readable $path]} {
    puts "report_tree: ERROR: $path cannot be read"
    exit 1
  }
}

define_corners $::env(TREE_CORNER)
foreach lib $::env(TREE_LIBS) { read_liberty $lib }
read_db $::env(TREE_ODB)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slice clock tree path
# ----------------------------------------------------------------------------

# Mean of the rise and fall values of max_clock_tree_path on the slice's
# clk pin, as the tree builder takes it
set stream [open $::env(TREE_SLICE_LIB) r]
set text [read $stream]
close $stream
if {![regexp {pin\("clk"\)(.*?)max_clock_tree_path(.*?)cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)(.*?)cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
      $text -> - - rise - fall]} {
  puts "report_tree: ERROR: no max_clock_tree_path on clk in $::env(TREE_SLICE_LIB)"
  exit 1
}
set slice_internal [expr {($rise + $fall) / 2.0}]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc tree_stats {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted { set total [expr {$total + $value}] }
  return [list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" &&
        [string match BUF* [[$inst getMaster] getName]]} { incr buffers }
  }
}
if {$buffers == 0} {
  puts "report_tree: ERROR: no clock buffers, the tree is not built"
  exit 1
}

set status 0
foreach clock_name {clk ring_clk} {
  set registers {}
  set slices {}
  set srams {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    set arrival [get_property $pin arrival_max_rise]
    if {$master eq "lpm_slice"} {
      lappend slices [list [$inst getName] $arrival]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend srams [list [get_full_name $pin] $arrival]
    } else {
      lappend registers $arrival
    }
  }
  if {![llength $registers]} {
    puts "report_tree: ERROR: no registers on $clock_name"
    exit 1
  }
  lassign [tree_stats $registers] early mean late
  puts [format "report_tree: %-8s %s, %d registers, %d clock buffers in the design" $clock_name $::env(TREE_CORNER) \
    [llength $registers] $buffers]
  puts [format "report_tree: %-8s registers  earliest %6.1f  mean %6.1f  latest %6.1f  spread %6.1f ps" \
    $clock_name $early $mean $late [expr {$late - $early}]]
  foreach pair $srams {
    lassign $pair name arrival
    puts [format "report_tree: %-8s %-34s %6.1f ps, %+6.1f from the register mean" $clock_name $name $arrival \
      [expr {$arrival - $mean}]]
  }
  foreach pair [lsort -index 0 $slices] {
    lassign $pair name arrival
    set inside [expr {$arrival + $slice_internal}]
    puts [format "report_tree: %-8s %-10s pin %6.1f + view %6.1f = %6.1f ps, %+6.1f from the register mean" \
      $clock_name $name $arrival $slice_internal $inside [expr {$inside - $mean}]]
  }
}

# ----------------------------------------------------------------------------
# Tree by level and hold buffers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts clock_tree_levels.tcl]
foreach port_name {clk ring_clk} {
  if {![report_tree_levels $port_name "report_tree: "]} { exit 1 }
}
report_hold_units "report_tree: "

report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
