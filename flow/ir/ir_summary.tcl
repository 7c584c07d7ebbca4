# ============================================================================
# ir_summary.tcl : drop of both levels summed per rail
# ============================================================================
# Usage: tclsh ir_summary.tcl WORK SUMMARY

# The requirement holds at 1.25 times full load, and each level's share is
# set at full load
set limit_pct   3.0
set limit_scale 1.25

lassign $argv work summary
set lines  {}
set failed 0

proc note {text} {
  global lines
  lappend lines $text
}

proc fault {text} {
  global failed
  set failed 1
  note "FAIL $text"
}

# Each level's share at full load, from the sign-off limits
proc share {level scale} {
  set file signoff/$level.limits.toml
  if {![file readable $file]} { return "" }
  set channel [open $file r]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $text -> percent]} { return "" }
  return [expr {$percent * $scale}]
}

proc read_result {file} {
  set rows [dict create]
  if {![file readable $file]} { return $rows }
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#"} { continue }
    set fields [split $line \t]
    if {[llength $fields] != 11} { continue }
    dict set rows [lindex $fields 1] $fields
  }
  close $channel
  return $rows
}

proc header {file} {
  set text {}
  if {![file readable $file]} { return $text }
  set channel [open $file r]
  while {[gets $channel line] >= 0 && [string index $line 0] eq "#"} {
    lappend text [string trim [string range $line 1 end]]
  }
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

set results [dict create]
set scale ""
foreach level {lpm_slice pangolin_lpm} {
  set rows [read_result $work/$level/result.tsv]
  foreach net {VDD VSS} {
    if {![dict exists $rows $net]} {
      fault "$level $net: no result in $work/$level/result.tsv"
      continue
    }
    set row [dict get $rows $net]
    foreach column {2 3 7 10} {
      if {![string is double -strict [lindex $row $column]]} { fault "$level $net: unreadable result $row" }
    }
    dict set results $level $net $row
    set scale [lindex $row 10]
    set map $work/$level/$net.png
    if {![file exists $map] || [file size $map] == 0} { fault "$level $net: no map $map" }
  }
}

note [format "Static IR drop at %s times full load, SS 0.63 V" [expr {$scale eq "" ? "?" : $scale}]]
note ""
foreach level {lpm_slice pangolin_lpm} {
  note $level
  foreach line [header $work/$level/load.tsv] {
    note "  $line"
  }
  foreach net {VDD VSS} {
    if {![dict exists $results $level $net]} { continue }
    lassign [dict get $results $level $net] - - mv pct x y pin load sources
    note [format "  %s worst %6.2f mV %6.3f%%, load %7.2f mW, %3d sources, at %s (%s, %s) um" \
      $net $mv $pct $load $sources $pin $x $y]
  }
  note ""
}

# ----------------------------------------------------------------------------
# Sum per rail
# ----------------------------------------------------------------------------

set slice_share [share lpm_slice $limit_scale]
set top_share   [share pangolin_lpm $limit_scale]
if {$slice_share eq "" || $top_share eq ""} { fault "no ir_drop_pct in signoff/*.limits.toml" }

note [format "%-5s %12s %12s %10s %8s  %s" rail slice_pct top_pct sum_pct limit verdict]
foreach net {VDD VSS} {
  if {![dict exists $results lpm_slice $net] || ![dict exists $results pangolin_lpm $net]} {
    fault "$net: a level is missing, no sum"
    continue
  }
  set slice [lindex [dict get $results lpm_slice $net] 3]
  set top   [lindex [dict get $results pangolin_lpm $net] 3]
  set sum   [expr {$slice + $top}]
  set verdict [expr {$sum <= $limit_pct ? "PASS" : "FAIL"}]
  note [format "%-5s %12.3f %12.3f %10.3f %7.1f%%  %s" $net $slice $top $sum $limit_pct $verdict]
  if {$verdict eq "FAIL"} { fault "$net: slice and top drop sum to [format %.3f $sum]%, over $limit_pct%" }
  if {$slice_share ne "" && $slice > $slice_share} {
    note [format "      slice over its share of %.2f%%" $slice_share]
  }
  if {$top_share ne "" && $top > $top_share} {
    note [format "      top over its share of %.2f%%" $top_share]
  }
}
note ""
note [expr {$failed ? "ir-maps: FAIL" : "ir-maps: PASS"}]

set channel [open $summary w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit $failed
