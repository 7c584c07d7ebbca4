# ============================================================================
# eco_checker.tcl : the router's checker over the die, its markers by net
# ============================================================================
#
# Sourced by the ECO steps that judge a routed database by the router's own
# checker (eco_supply_spacing.tcl, eco_pad_access.tcl). LABEL starts each
# message.

# The markers of a checker report, each {signals supply box}: the signal
# nets' database names, 1 if a supply net is among its sources, and its box
# {xl yl xh yh} in database units. A report that cannot be read, a net
# that the design has not, or a marker without its source and box lines
# stops the step.
proc checker_markers {block report label} {
  if {![file readable $report]} { utl::error FLW 1067 "$label: $report cannot be read" }
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set dbu [$block getDbUnitsPerMicron]
  set markers {}
  set types 0
  set signals {}
  set supply -1
  foreach line $lines {
    if {[string match "violation type:*" $line]} {
      incr types
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set supply 0
      set signals {}
      foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        # The report writes names as the database holds them, escapes and all
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { utl::error FLW 1068 "$label: the report names net $name, which the design has not" }
        if {[$net getSigType] in {POWER GROUND}} {
          set supply 1
        } else {
          lappend signals [$net getName]
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> xl yl xh yh]} {
      if {$supply < 0} { utl::error FLW 1069 "$label: $report has a box without a source line" }
      lappend markers [list $signals $supply [lmap value [list $xl $yl $xh $yh] { expr {round($value * $dbu)} }]]
      set supply -1
    }
  }
  if {$types != [llength $markers]} {
    utl::error FLW 1069 "$label: $report has $types markers but [llength $markers] with sources and a box"
  }
  return $markers
}

# The checker over the die, on every routing layer (the grid's straps reach
# M9); the block's own layer range is put back afterwards.
proc checker_run {block report label} {
  set top_layer [$block getMaxRoutingLayer]
  $block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
  drt::check_drc -output_file $report
  $block setMaxRoutingLayer $top_layer
  return [checker_markers $block $report $label]
}

# Markers between a signal net and a supply net
proc supply_markers {markers} {
  return [lsearch -all -inline -index 1 $markers 1]
}
