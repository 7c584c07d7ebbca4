# ============================================================================
# cts.tcl : clock tree settings ahead of the tree builder
# ============================================================================

# Clock wires
# The platform estimates clock wires at 51 ohm/um. M5, at 19 ohm/um, stands
# for the layers that the tree is routed on.
set_wire_rc -clock -layer M5

# Slice clock latency
# The tree builder puts the slices on a tree of their own and delays the
# rest by the mean of the rise and fall max_clock_tree_path of their view.
# A view written before the slice had its tree gives that path as the
# unbuffered clock net (over 2 ns), so such a view is refused here.
set ::slice_latency ""
foreach lib $::env(SLOW_LIB_FILES) {
  if {[file tail $lib] ne "lpm_slice_slow.lib"} continue
  set stream [open $lib r]
  set text [read $stream]
  close $stream
  if {![regexp {max_clock_tree_path.*?values\("([0-9.]+)"\)} $text -> ::slice_latency]} {
    utl::error FLW 971 "cts: $lib has no max_clock_tree_path"
  }
  if {$::slice_latency > 889} {
    utl::error FLW 972 "cts: $lib gives the slice a clock tree path of $::slice_latency ps, a view from before its tree"
  }
  utl::info FLW 973 "cts: slice clock tree path $::slice_latency ps at the slow corner"
}
if {$::slice_latency eq ""} { utl::error FLW 974 "cts: no lpm_slice_slow.lib among SLOW_LIB_FILES" }

# Tag SRAM clock gates
# The tree builder pads every branch to the latest one, and an ICGx1 drove
# the tag SRAM's clock pins at about 600 ps, so the gates take their final
# drive before the tree is built.
source [file join [file dirname [info script]] .. scripts align_macro_clocks.tcl]
size_macro_clock_gates fakeregfile* ICGx4_ASAP7_75t
