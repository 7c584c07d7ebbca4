# ============================================================================
# port_clocks.tcl : port register clocks and heavy clock leaves
# ============================================================================

# Clock pins of the top's own registers on functional port paths, found
# through buffers and logic from each port net, stopping at registers, clock
# gates and macros. Clocks, resets and scan ports are left out.
proc port_is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

proc port_register_clock_pins {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in|scan_out)} [$bterm getName]]} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [string match ICG* [$master getName]]} continue
          if {[port_is_register $master]} {
            dict set registers [$inst getName] $inst
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
            if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  set clock_pins {}
  dict for {name inst} $registers {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        lappend clock_pins [sta::find_pin [$iterm getName]]
      }
    }
  }
  return $clock_pins
}

proc pin_location {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2000.0}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

# Port register clock pins of one clock, grouped by the clock net that
# drives them: a dict of net name to pins
proc port_register_groups {clock} {
  set own [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set own [get_full_name $pin] 1
  }
  set groups [dict create]
  foreach pin [port_register_clock_pins] {
    if {![dict exists $own [get_full_name $pin]]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    dict lappend groups [$net getName] $pin
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Port registers against the register mean
# ----------------------------------------------------------------------------

# Sign-off holds every register on a port path to within 5% of the period of
# the registers' mean arrival. The tree builder balances gated groups
# coarsely, and the intake's input registers came 61 ps early in top run 28.
# Port registers that share a clock net and arrive early as a group get tree
# buffers ahead of their own clock pins, at their centroid, until the group
# is within the tolerance of the mean at the slow corner.
proc align_port_clocks {clock buffer_cell tolerance} {
  set mean [register_mean_arrival $clock]
  set groups [port_register_groups $clock]

  set added 0
  set late 0
  set index 0
  dict for {name pins} $groups {
    set before [mean_arrival $pins]
    if {$before > $mean + $tolerance} { incr late [llength $pins] }
    for {set stage 0} {$stage < 6} {incr stage} {
      if {[mean_arrival $pins] >= $mean - $tolerance} break
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [pin_location $pins] \
        -buffer_name port_clkbuf_$added -net_name port_clk_$added
      incr added
      estimate_parasitics -placement
    }
    if {$before < $mean - $tolerance} {
      utl::info FLW 980 [format "clocks: %d port registers on %s from %.1f to %.1f ps, mean %.1f ps" \
        [llength $pins] $name $before [mean_arrival $pins] $mean]
    }
    incr index
  }
  utl::info FLW 981 "clocks: $clock, $added buffers ahead of early port registers in $index clock nets, $late port registers late by more than $tolerance ps"
}

# ----------------------------------------------------------------------------
# Late port registers
# ----------------------------------------------------------------------------

# The tree builder ends some gated branches late: in top run 39 it put three
# delay buffers ahead of the result path's output valid gate, whose one
# register then reached 60.5 ps after the register mean at this stage, and
# the leaf split above puts a buffer stage ahead of the output data
# registers (66.3 ps). Sign-off then found the valid register 61.4 ps from
# the mean against its 44.45 ps. A group of port registers on one clock net
# that arrives late by more than the tolerance has the clock input of the
# cell that drives that net (a tree buffer or a clock gate) moved to the
# input net of the buffer that drives it, which takes one buffer out of its
# path. This repeats while the group is late, up to four buffers, and a
# move that leaves the group early by more than the tolerance is undone.
# Only plain buffers are skipped, never a clock gate or an inverter.
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc clock_input_iterm {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

proc pull_late_port_clocks {clock tolerance} {
  set mean [register_mean_arrival $clock]
  set groups [port_register_groups $clock]

  set moves 0
  set late 0
  set block [ord::get_db_block]
  dict for {name pins} $groups {
    set before [mean_arrival $pins]
    if {$before <= $mean + $tolerance} continue
    set steps {}
    for {set step 0} {$step < 4} {incr step} {
      if {[mean_arrival $pins] <= $mean + $tolerance} break
      set driver [clock_net_driver [$block findNet $name]]
      if {$driver eq "NULL"} break
      set gate [$driver getInst]
      if {![regexp {^(BUF|ICG)} [[$gate getMaster] getName]]} break
      set input [clock_input_iterm $gate]
      if {$input eq "NULL"} break
      set feed [clock_net_driver [$input getNet]]
      if {$feed eq "NULL"} break
      set buffer [$feed getInst]
      if {![regexp {^BUF} [[$buffer getMaster] getName]]} break
      set upper [[$buffer findITerm A] getNet]
      set lower [$input getNet]
      $input disconnect
      $input connect $upper
      estimate_parasitics -placement
      if {[mean_arrival $pins] < $mean - $tolerance} {
        $input disconnect
        $input connect $lower
        estimate_parasitics -placement
        break
      }
      lappend steps [$buffer getName]
      incr moves
    }
    set after [mean_arrival $pins]
    if {$after > $mean + $tolerance} { incr late [llength $pins] }
    utl::info FLW 1065 [format "clocks: %d port registers on %s from %.1f to %.1f ps, mean %.1f ps, %d buffers skipped (%s)" \
      [llength $pins] $name $before $after $mean [llength $steps] [join $steps ", "]]
  }
  utl::info FLW 1066 "clocks: $clock, $moves clock inputs moved up the tree for late port registers, $late port registers still late by more than $tolerance ps"
}

# ----------------------------------------------------------------------------
# Heavy clock leaves
# ----------------------------------------------------------------------------

# Sign-off limits clock pin slew to 60 ps at the typical corner, and top run
# 28 reached 76.8 ps on the result path's output registers. A leaf net whose
# slowest register pin is over the limit at the slow corner is split in two
# halves along its longer side, each behind a tree buffer of its own, so
# that both halves keep the same insertion delay.
proc split_clock_leaves {clock buffer_cell slew_limit} {
  set nets [dict create]
  set leaves [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set name [[[sta::sta_to_db_pin $pin] getNet] getName]
    dict lappend leaves $name $pin
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $slew_limit} { dict set nets $name 1 }
  }

  set split 0
  dict for {name loads} $leaves {
    if {![dict exists $nets $name]} continue
    if {[llength $loads] < 2} continue
    set points [lmap pin $loads {pin_location [list $pin]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -real -indices [lmap point $points {lindex $point $axis}]]
    set half [expr {[llength $loads] / 2}]
    set first  [lmap index [lrange $order 0 [expr {$half - 1}]] {lindex $loads $index}]
    set second [lmap index [lrange $order $half end] {lindex $loads $index}]
    set worst 0.0
    foreach pin $loads { set worst [expr {max($worst, [get_property $pin slew_max_rise])}] }
    foreach part [list $first $second] {
      insert_buffer -buffer_cell $buffer_cell -load_pins $part -location [pin_location $part] \
        -buffer_name leaf_clkbuf_$split -net_name leaf_clk_$split
      incr split
    }
    estimate_parasitics -placement
    set after 0.0
    foreach pin $loads { set after [expr {max($after, [get_property $pin slew_max_rise])}] }
    utl::info FLW 982 [format "clocks: leaf %s of %d pins split, slew %.1f to %.1f ps at the slow corner" \
      $name [llength $loads] $worst $after]
  }
  utl::info FLW 983 "clocks: [dict size $nets] clock leaves over $slew_limit ps split, $split buffers"
}
