# ============================================================================
# hold_load_buffers.tcl : hold buffers at single load pins
# ============================================================================
#
# The tree stage's repair_timing buffers a hold path at a driver whose
# setup slack, over all of its loads, allows it. A register that also
# drives a critical path, or a select shared with a critical path, then
# keeps its short paths: top run 37 left scan inputs 18.5 ps short at the
# fast corner after the tree stage. buffer_hold_loads gives each endpoint
# still under the margin buffers in front of one load pin of its worst
# hold path, the latest pin whose own setup slack carries them, so only
# the paths through that pin are slowed.

proc buffer_hold_loads {margin step cell_name setup_per_buffer} {
  if {[llength [get_lib_cells */$cell_name]] == 0} {
    utl::error FLW 1063 "hold loads: no cell $cell_name"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Path objects do not survive an edit, so the paths are read out first
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    set loads {}
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] eq "input" && [sta::sta_to_db_pin $pin] ne "NULL"} {
        lappend loads [get_full_name $pin]
      }
    }
    lappend ends [list [sta::time_sta_ui [$path_end slack]] $loads]
  }

  if {![info exists ::hold_load_index]} { set ::hold_load_index 0 }
  set buffered 0
  set left 0
  foreach end $ends {
    lassign $end slack loads
    set count [expr {min(4, int(ceil(($margin - $slack) / double($step))))}]
    set chosen ""
    foreach name $loads {
      set pin [get_pins $name]
      set setup_end [lindex [find_timing_paths -path_delay max -through $pin] 0]
      set setup [expr {$setup_end eq "" ? 1e6 : [sta::time_sta_ui [$setup_end slack]]}]
      if {$setup >= 10 + $setup_per_buffer * $count} {
        set chosen $pin
        break
      }
    }
    if {$chosen eq ""} {
      incr left
      continue
    }
    lassign [[sta::sta_to_db_pin $chosen] getAvgXY] found x y
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -buffer_cell $cell_name -load_pins $chosen \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_load_$::hold_load_index -net_name hold_load_net_$::hold_load_index
      incr ::hold_load_index
      incr buffered
    }
  }
  utl::info FLW 1064 "hold loads: [llength $ends] endpoints under $margin ps, $buffered buffers, $left endpoints without a pin that carries them"
}
