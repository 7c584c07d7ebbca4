# ============================================================================
# power_ratios.tcl : idle and quarter load against full load
# ============================================================================

if {$argc != 2} {
  puts stderr "usage: power_ratios.tcl WORK_DIR RATIOS"
  exit 1
}
lassign $argv work_dir ratios_file

# Limits as fractions of full load
set limits {idle 0.15 quarter 0.40}

# ============================================================================
# Figures of each run
# ============================================================================

proc read_lines {file} {
  if {![file readable $file]} {
    puts stderr "power_ratios: ERROR missing $file"
    exit 1
  }
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

proc figure {report file name} {
  if {![regexp -line "^$name\\s+(\\S+)" $report -> value] || ![string is double -strict $value]} {
    puts stderr "power_ratios: ERROR no $name in $file"
    exit 1
  }
  return $value
}

foreach run {workload idle quarter} {
  set log [read_lines $work_dir/$run.log]
  foreach edge {start end} {
    if {![regexp -line "^FIGURE window_${edge}_ns (\[0-9\]+)" $log -> value]} {
      puts stderr "power_ratios: ERROR no window_${edge}_ns in $work_dir/$run.log"
      exit 1
    }
    dict set window $run $edge $value
  }

  set file $work_dir/$run.power
  set report [read_lines $file]
  set cells 0.0
  foreach group {sequential combinational clock} {
    set cells [expr {$cells + [figure $report $file $group]}]
  }
  dict set power $run total [expr {$cells * 1e3}]
  dict set power $run slice [expr {[figure $report $file slice_cells] * 1e3}]
  dict set power $run top   [expr {[figure $report $file top_cells] * 1e3}]
  dict set power $run root  [expr {[figure $report $file clock_root] * 1e3}]
  if {![regexp -line {^root_ports\s+(\S+)} $report -> ports]} {
    puts stderr "power_ratios: ERROR no root_ports in $file"
    exit 1
  }
  dict set root_ports $run $ports
  foreach level {top slice} {
    if {[regexp -line "^${level}_spef\\s+(.*)$" $report -> drivers]} {
      dict set annotation $run $level $drivers
    } else {
      dict set annotation $run $level none
    }
  }
}

set full [dict get $power workload total]
if {$full <= 0.0} {
  puts stderr "power_ratios: ERROR full-load power is $full mW"
  exit 1
}

# ============================================================================
# Report
# ============================================================================

set inputs [read_lines $work_dir/inputs.txt]

set channel [open $ratios_file w]
puts $channel "Standard-cell power, typical corner, SRAM macros excluded"
puts $channel ""
puts -nonewline $channel $inputs
puts $channel ""
puts $channel [format "%-10s %-12s %10s %10s %10s %12s" run window_ns total_mW slices_mW top_mW clock_root_mW]
foreach run {workload idle quarter} {
  set span "[dict get $window $run start]-[dict get $window $run end]"
  puts $channel [format "%-10s %-12s %10.3f %10.3f %10.3f %12.3f" $run $span \
    [dict get $power $run total] [dict get $power $run slice] [dict get $power $run top] \
    [dict get $power $run root]]
}
puts $channel ""
foreach run {workload idle quarter} {
  puts $channel [format "%-10s clock root stand-in: %-14s parasitics: slices %s, top %s" $run \
    [dict get $root_ports $run] [dict get $annotation $run slice] [dict get $annotation $run top]]
}
puts $channel ""

# Verdict on the total, with each level's own ratio for reference
set verdict PASS
foreach {run limit} $limits {
  set ratio [expr {[dict get $power $run total] / $full}]
  set result [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    set verdict FAIL
  }
  set slices [expr {100.0 * [dict get $power $run slice] / [dict get $power workload slice]}]
  set top    [expr {100.0 * [dict get $power $run top] / [dict get $power workload top]}]
  puts $channel [format "%-14s %6.1f%%   limit %3.0f%%   %s   (slices %.1f%%, top %.1f%%)" "$run/full" \
      [expr {100.0 * $ratio}] [expr {100.0 * $limit}] $result $slices $top]
}
close $channel

puts "power_ratios: $verdict, written to $ratios_file"
