# ============================================================================
# reset_flops.tcl : testbench task over every flop with a reset
# ============================================================================
# Usage: tclsh reset_flops.tcl OUTPUT TOP_NETLIST [SLICE_NETLIST SLICES]

# Synthesis names a flop with a synchronous reset $_SDFF*_ and the name
# survives placement, so the final netlist still tells which flops the
# reset must reach.

if {$argc != 2 && $argc != 4} {
  puts "reset_flops: FAIL usage: reset_flops.tcl OUTPUT TOP_NETLIST \[SLICE_NETLIST SLICES\]"
  exit 1
}
lassign $argv output_file top_netlist slice_netlist slices

proc reset_flops {file} {
  if {![file readable $file]} {
    puts "reset_flops: FAIL cannot read $file"
    exit 1
  }
  set channel [open $file r]
  set names {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*SDFH\S+\s+(\\\S+|\S+)\s*\(} $line -> name] && [string match {*$_SDFF*} $name]} {
      lappend names [string trimleft $name \\]
    }
  }
  close $channel
  if {![llength $names]} {
    puts "reset_flops: FAIL no flop with a reset found in $file"
    exit 1
  }
  return $names
}

set scopes [list dut [reset_flops $top_netlist]]
if {$argc == 4} {
  set slice_names [reset_flops $slice_netlist]
  for {set slice 0} {$slice < $slices} {incr slice} {
    lappend scopes dut.u_slice_$slice $slice_names
  }
}

# ============================================================================
# Task
# ============================================================================

set channel [open $output_file.tmp w]
puts $channel "// Written by flow/sim/reset_flops.tcl from the netlists named below"
puts $channel "// $top_netlist"
if {$argc == 4} { puts $channel "// $slice_netlist" }
puts $channel ""
puts $channel "task check_reset_flops;"
set count 0
foreach {scope names} $scopes {
  foreach name $names {
    set path "$scope.\\$name .QN"
    puts $channel "  if (\$isunknown($path)) report_flop(\"$scope.[string map {\\ \\\\} $name]\");"
    incr count
  }
}
puts $channel "  flops_checked = $count;"
puts $channel "endtask"
close $channel
file rename -force $output_file.tmp $output_file
puts "reset_flops: $count flops with a reset"
