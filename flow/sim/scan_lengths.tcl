# ============================================================================
# scan_lengths.tcl : expected chain lengths from the stitch reports
# ============================================================================
# Usage: tclsh scan_lengths.tcl OUTPUT SLICE_REPORT [TOP_REPORT SLICES]

if {$argc != 2 && $argc != 4} {
  puts "scan_lengths: FAIL usage: scan_lengths.tcl OUTPUT SLICE_REPORT \[TOP_REPORT SLICES\]"
  exit 1
}
lassign $argv output_file slice_report top_report slices

proc fail {message} {
  puts "scan_lengths: FAIL $message"
  exit 1
}

# Chain lines of one report, as index {clock length}
proc read_report {file} {
  if {![file readable $file]} { fail "cannot read $file" }
  set channel [open $file r]
  set chains [dict create]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string trim $line] eq ""} continue
    if {![regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+first\s+\S+\s+last\s+\S+$} $line -> index clock length]} {
      fail "$file line $number not understood: $line"
    }
    set index [scan $index %d]
    if {[dict exists $chains $index]} { fail "$file lists chain $index twice" }
    if {$length < 1} { fail "$file gives chain $index no flops" }
    dict set chains $index [list $clock [scan $length %d]]
  }
  close $channel
  if {[dict size $chains] == 0} { fail "$file holds no chain" }
  return $chains
}

# Indices must run from first without a gap
proc check_indices {chains first file} {
  set expected $first
  foreach index [lsort -integer [dict keys $chains]] {
    if {$index != $expected} { fail "$file has chain $index where chain $expected was expected" }
    incr expected
  }
}

# ============================================================================
# Slice chains, then the top's own
# ============================================================================

set slice_chains [read_report $slice_report]
check_indices $slice_chains 0 $slice_report
set per_slice [dict size $slice_chains]

if {$argc == 2} {
  set chains $slice_chains
} else {
  if {![string is integer -strict $slices] || $slices < 1} { fail "slice count '$slices' is not a number" }
  set chains [dict create]
  for {set slice 0} {$slice < $slices} {incr slice} {
    dict for {index entry} $slice_chains {
      dict set chains [expr {$slice * $per_slice + $index}] $entry
    }
  }
  set top_chains [read_report $top_report]
  check_indices $top_chains [expr {$slices * $per_slice}] $top_report
  dict for {index entry} $top_chains {
    dict set chains $index $entry
  }
}

# ============================================================================
# Table for the testbench
# ============================================================================

set channel [open $output_file.tmp w]
set clocks [dict create]
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] clock length
  puts $channel "$index $length"
  dict incr clocks $clock
}
close $channel
file rename -force $output_file.tmp $output_file

set lengths [lmap entry [dict values $chains] {lindex $entry 1}]
set summary {}
dict for {clock count} $clocks { lappend summary "$count on $clock" }
puts "scan_lengths: [dict size $chains] chains ([join $summary {, }]), [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, [tcl::mathop::+ {*}$lengths] in all"
