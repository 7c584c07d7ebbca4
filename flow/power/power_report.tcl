# ============================================================================
# power_report.tcl : standard-cell power of one bench run
# ============================================================================

set netlists $::env(POWER_NETLISTS)
set saif     $::env(POWER_SAIF)
set scope    $::env(POWER_SCOPE)
set report   $::env(POWER_REPORT)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Parasitics of each level, empty for pin capacitance only
set spef [dict create top "" slice ""]
foreach level {top slice} {
  set name POWER_[string toupper $level]_SPEF
  if {[info exists ::env($name)]} {
    dict set spef $level $::env($name)
  }
}

foreach file [concat $netlists [list $saif] [dict values $spef]] {
  if {$file eq ""} { continue }
  if {![file readable $file]} {
    puts "power_report: ERROR missing input $file"
    exit 1
  }
}

# ============================================================================
# Libraries at the typical corner
# ============================================================================

# Timing groups on output pins, which the timer skips and power never uses
suppress_msg 1212

foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
}

# The SRAM views link the macros and load their input pins. Their own power
# falls in the Macro group, which is left out of every figure below.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# ============================================================================
# Design
# ============================================================================

foreach netlist $netlists {
  read_verilog $netlist
}
link_design pangolin_lpm

create_clock -name clk      -period 889   [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Clock roots
# ============================================================================

# A clock port drives its loads with no cell in between, and the timer books
# a net's power to its driving cell, so the ungated clock net would cost
# nothing. A clock port without a tree gets one buffer in front of its
# loads, standing for the clock tree that is built later. A port that drives
# a single buffer or inverter already has its tree.
set clock_ports {clk ring_clk}
set root_ports  {}
foreach port $clock_ports {
  set loads [get_pins -of_objects [get_nets $port]]
  if {[llength $loads] == 1 && [regexp {^(BUF|INV|CKINV|HB)} [get_property [get_cells -of_objects $loads] ref_name]]} {
    continue
  }
  lappend root_ports $port
  make_net ${port}_root
  make_instance ${port}_root_buffer [get_lib_cells */BUFx24_ASAP7_75t_R]
  foreach pin $loads {
    disconnect_pin $port $pin
    connect_pin ${port}_root $pin
  }
  connect_pin $port ${port}_root_buffer/A
  connect_pin ${port}_root ${port}_root_buffer/Y
}

# ============================================================================
# Parasitics
# ============================================================================

# Unannotated drivers by level, slices together
proc unannotated_drivers {} {
  set file [file rootname $::report].parasitics
  report_parasitic_annotation -report_unannotated > $file
  set channel [open $file r]
  set counts [dict create top 0 slice 0]
  while {[gets $channel line] >= 0} {
    if {[regexp {^ (\S+)$} $line -> pin]} {
      dict incr counts [expr {[regexp {^u_slice_[0-9]+/} $pin] ? "slice" : "top"}]
    }
  }
  close $channel
  return $counts
}

set slices [get_cells -filter "ref_name == lpm_slice" *]
if {[llength $slices] == 0} {
  puts "power_report: ERROR no lpm_slice instances in pangolin_lpm"
  exit 1
}

set annotation_summary {}
if {[dict get $spef top] ne "" || [dict get $spef slice] ne ""} {
  set drivers [unannotated_drivers]
  if {[dict get $spef top] ne ""} {
    read_spef -reduce [dict get $spef top]
  }
  if {[dict get $spef slice] ne ""} {
    foreach slice $slices {
      read_spef -reduce -path [get_full_name $slice] [dict get $spef slice]
    }
  }
  set remaining [unannotated_drivers]

  # CTS dummy loads have no output net, so a level is never fully annotated
  foreach level {top slice} {
    if {[dict get $spef $level] eq ""} { continue }
    set total [dict get $drivers $level]
    set left  [dict get $remaining $level]
    lappend annotation_summary $level [expr {$total - $left}] $total
    if {$total == 0 || $left > 0.05 * $total} {
      puts "power_report: ERROR $left of $total $level drivers without parasitics"
      exit 1
    }
  }
}

# ============================================================================
# Activity
# ============================================================================

read_saif -scope $scope $saif

set annotation_file [file rootname $report].annotation
report_activity_annotation > $annotation_file
set channel [open $annotation_file r]
set annotation [read $channel]
close $channel

set annotated   0
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*saif\s+([0-9]+)} $line -> count]} {
    set annotated $count
  } elseif {[regexp {^\s*unannotated\s+([0-9]+)} $line -> count]} {
    set unannotated $count
  }
}
# A scope or name mismatch leaves pins on the timer's default activity
# without an error, so most pins must take their activity from the trace.
if {$annotated == 0 || $unannotated > 0.05 * ($annotated + $unannotated)} {
  puts "power_report: ERROR $annotated pins annotated from $saif under $scope, $unannotated not"
  exit 1
}

# ============================================================================
# Power
# ============================================================================

set json_file [file rootname $report].json
report_power -format json -digits 6 > $json_file
set channel [open $json_file r]
set power [read $channel]
close $channel

set roots 0.0
if {[llength $root_ports] > 0} {
  set roots_file [file rootname $report].roots
  report_power -instances [get_cells *_root_buffer] -digits 6 > $roots_file
  set channel [open $roots_file r]
  set roots_text [read $channel]
  close $channel
  foreach port $root_ports {
    if {![regexp -line "(\\S+)\\s+${port}_root_buffer\\s*$" $roots_text -> watts]} {
      puts "power_report: ERROR no power for the $port root buffer"
      exit 1
    }
    set roots [expr {$roots + $watts}]
  }
}

set groups [dict create]
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp "\"$group\": \{\[^\}\]*\"total\": (\[-+.0-9eE\]+)" $power -> watts]} {
    puts "power_report: ERROR report_power gave no $group group"
    exit 1
  }
  dict set groups $group $watts
}
set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]

# ============================================================================
# Power by level
# ============================================================================

# Total power of the listed instances
proc instance_power {instances file} {
  report_power -instances $instances -digits 6 > $file
  set channel [open $file r]
  set sum   0.0
  set count 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+\S+\s*$} $line -> watts] && [string is double -strict $watts]} {
      set sum [expr {$sum + $watts}]
      incr count
    }
  }
  close $channel
  if {$count != [llength $instances]} {
    puts "power_report: ERROR $count of [llength $instances] instances reported in $file"
    exit 1
  }
  return $sum
}

# Top cells are the top's own leaf cells without its SRAM, and slice cells
# the slices less their SRAMs. Together they must give the cell groups.
set top_cells [instance_power [get_cells -filter "is_hierarchical == 0 && ref_name !~ fake*" *] \
  [file rootname $report].top]
set slice_total [instance_power $slices [file rootname $report].slices]
set slice_srams {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  if {[string match u_slice_*/* [get_full_name $cell]]} {
    lappend slice_srams $cell
  }
}
set slice_macros [instance_power $slice_srams [file rootname $report].slice_macros]
set slice_cells  [expr {$slice_total - $slice_macros}]

if {abs($top_cells + $slice_cells - $cells) > 0.001 * $cells} {
  puts "power_report: ERROR top $top_cells W and slices $slice_cells W do not add up to $cells W"
  exit 1
}

# ============================================================================
# Report
# ============================================================================

set channel [open $report w]
puts $channel "saif        $saif"
puts $channel "scope       $scope"
puts $channel "annotated   $annotated"
puts $channel "unannotated $unannotated"
foreach group {Sequential Combinational Clock Macro Total} {
  puts $channel [format "%-11s %s" [string tolower $group] [dict get $groups $group]]
}
puts $channel [format "%-11s %s" clock_root $roots]
puts $channel [format "%-11s %s" root_ports [expr {[llength $root_ports] ? [join $root_ports ,] : "none"}]]
puts $channel [format "%-11s %s" top_cells $top_cells]
puts $channel [format "%-11s %s" slice_cells $slice_cells]
foreach {level done total} $annotation_summary {
  puts $channel [format "%-11s %d of %d drivers" ${level}_spef $done $total]
}
close $channel
puts "power_report: wrote $report"
