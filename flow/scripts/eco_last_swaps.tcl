# ============================================================================
# eco_last_swaps.tcl : threshold swaps for the last slew, skew and slack misses
# ============================================================================

# Runs after eco_vt_swap.tcl on 5_4_eco.odb and writes it back. Like that
# stage it only swaps threshold-voltage flavours, which share footprint and
# pins, so every wire stays. Unlike it, clock buffers and launching flops
# may be swapped here, each swap kept only where it mends its own miss and
# leaves setup, hold and the port registers' clock window no worse.

set eco_database 5_4_eco.odb
set eco_sdc      5_4_eco.sdc
set eco_required {}
source [file dirname [info script]]/eco_load.tcl

proc eco_env {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set setup_margin [eco_env ECO_SETUP_MARGIN 2]
set hold_margin  [eco_env ECO_HOLD_MARGIN 3]
set skew_margin  [eco_env ECO_SKEW_MARGIN 6]
set slew_margin  [eco_env ECO_SLEW_MARGIN 0.98]

# ============================================================================
# Flavours and figures
# ============================================================================

proc eco_flavours {} { return [eco_env ASAP7_USE_VT RVT] }

proc eco_next {master direction} {
    set flavours [eco_flavours]
    if {$direction eq "faster"} {
        if {"LVT" in $flavours && [regsub {_R$} $master {_L} next]} { return $next }
        if {"SLVT" in $flavours && [regsub {_L$} $master {_SL} next]} { return $next }
    } else {
        if {"LVT" in $flavours && [regsub {_SL$} $master {_L} next]} { return $next }
        if {"RVT" in $flavours && [regsub {_L$} $master {_R} next]} { return $next }
    }
    return ""
}

proc eco_swap {inst direction} {
    set name [eco_next [[$inst getMaster] getName] $direction]
    if {$name eq ""} { return "" }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { return "" }
    set before [$inst getMaster]
    $inst swapMaster $master
    return $before
}

proc eco_worst {delay} { return [sta::time_sta_ui [sta::worst_slack_cmd $delay]] }

proc eco_figures {label} {
    utl::info FLW 1020 [format "last swaps: %s setup %.1f ps, hold %.1f ps" $label [eco_worst max] [eco_worst min]]
}

eco_figures "before"

# ============================================================================
# Port registers
# ============================================================================
# A port register reaches a die pin through gates only, from its output or
# from its data or scan input. The trace passes buffers and logic, and
# stops at flops, clock gates and macros. Only registers that stand far
# from the mean are traced.

set block [ord::get_db_block]

proc eco_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return macro }
    set name [$master getName]
    if {[string match ICG* $name]} { return gate }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} { return flop }
    return logic
}

proc eco_reaches_pin {net direction depth seen} {
    upvar $seen visited
    if {$net eq "NULL" || $depth > 10 || [dict exists $visited [$net getName]]} { return 0 }
    dict set visited [$net getName] 1
    if {[$net getSigType] in {POWER GROUND CLOCK}} { return 0 }
    foreach bterm [$net getBTerms] {
        if {$direction eq "forward" && [$bterm getIoType] eq "OUTPUT"} { return 1 }
        if {$direction eq "backward" && [$bterm getIoType] eq "INPUT"} { return 1 }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kind [eco_kind $inst]
        if {$direction eq "forward" && [$iterm isInputSignal]} {
            if {$kind ne "logic"} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [eco_reaches_pin [$output getNet] forward [expr {$depth + 1}] visited]} { return 1 }
            }
        } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
            if {$kind ne "logic"} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [eco_reaches_pin [$input getNet] backward [expr {$depth + 1}] visited]} { return 1 }
            }
        }
    }
    return 0
}

set ::eco_port_cache [dict create]
proc eco_is_port_register {inst_name} {
    if {[dict exists $::eco_port_cache $inst_name]} { return [dict get $::eco_port_cache $inst_name] }
    set inst [$::block findInst $inst_name]
    set found 0
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set visited [dict create]
        if {[$iterm isOutputSignal] && [eco_reaches_pin [$iterm getNet] forward 0 visited]} { set found 1 }
        if {$pin in {D SI} && [eco_reaches_pin [$iterm getNet] backward 0 visited]} { set found 1 }
        if {$found} break
    }
    dict set ::eco_port_cache $inst_name $found
    return $found
}

# ============================================================================
# Clock window
# ============================================================================
# Each register's clock arrives midway between its early and late latency.
# A port register must stand within 5% of the period (at least 30 ps) of
# the mean of all registers, at every corner. The window here is narrower
# by ECO_SKEW_MARGIN, for the difference from sign-off's extraction.

set clock_name [eco_env ECO_SKEW_CLOCK clk]
set period     [expr {[sta::time_sta_ui [[sta::find_clock $clock_name] period]]}]
set window     [expr {max(0.05 * $period, 30.0) - $skew_margin}]
utl::info FLW 1021 [format "last swaps: port window %.2f ps around the mean of %s" $window $clock_name]

# {register {corner deviation}} of every register outside the window
proc eco_outside {} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $::clock_name]
    set sums [dict create]
    dict for {pin corners} $latencies {
        dict for {corner time} $corners {
            dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
        }
    }
    set count [dict size $latencies]
    set outside [dict create]
    dict for {pin corners} $latencies {
        dict for {corner time} $corners {
            set deviation [expr {($time - [dict get $sums $corner] / $count) * 1e12}]
            if {abs($deviation) > $::window} {
                dict set outside [[sta::sta_to_db_inst [$pin instance]] getName] $corner $deviation
            }
        }
    }
    return $outside
}

# Port registers outside the window, with the largest deviation of each
proc eco_port_misses {} {
    set misses [dict create]
    dict for {name corners} [eco_outside] {
        if {![eco_is_port_register $name]} continue
        set worst 0.0
        dict for {corner deviation} $corners { if {abs($deviation) > abs($worst)} { set worst $deviation } }
        dict set misses $name $worst
    }
    return $misses
}

proc eco_worst_deviation {misses} {
    set worst 0.0
    dict for {name deviation} $misses { set worst [expr {max($worst, abs($deviation))}] }
    return $worst
}

# ============================================================================
# Trial swaps
# ============================================================================
# A swap is kept when setup and hold stay above their floors, no port
# register leaves the window, and its own test passes. The test reads the
# port registers outside the window after the swap from ::eco_trial.

set ::eco_misses [eco_port_misses]
set ::eco_log {}

proc eco_try {inst direction floors test} {
    lassign $floors setup_floor hold_floor
    set before [eco_swap $inst $direction]
    if {$before eq ""} { return 0 }
    set keep [expr {[eco_worst max] >= $setup_floor && [eco_worst min] >= $hold_floor}]
    if {$keep} {
        set ::eco_trial [eco_port_misses]
        foreach name [dict keys $::eco_trial] {
            if {![dict exists $::eco_misses $name]} { set keep 0 }
        }
    }
    if {$keep} { set keep [uplevel #0 $test] }
    if {!$keep} {
        $inst swapMaster $before
        return 0
    }
    set ::eco_misses $::eco_trial
    lappend ::eco_log "[$inst getName] [$before getName] to [[$inst getMaster] getName]"
    return 1
}

proc eco_floors {} {
    return [list [expr {min($::setup_margin, [eco_worst max])}] [expr {min($::hold_margin, [eco_worst min])}]]
}

# The cells that clock a register, from its own driver up through buffers
# and clock gates, at most levels deep. The climb ends below a cell that
# also clocks a macro, since a slice's clock moves every register inside.
proc eco_clocks_macro {net depth} {
    if {$net eq "NULL" || $depth > 12} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set kind [eco_kind [$iterm getInst]]
        if {$kind eq "macro"} { return 1 }
        if {$kind eq "flop"} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [eco_clocks_macro [$output getNet] [expr {$depth + 1}]]} { return 1 }
        }
    }
    return 0
}

proc eco_clock_drivers {inst levels} {
    set drivers {}
    set iterm [$inst findITerm CLK]
    while {[llength $drivers] < $levels && $iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[eco_kind $cell] ni {logic gate} || [eco_clocks_macro [$driver getNet] 0]} break
        lappend drivers $cell
        set input [expr {[eco_kind $cell] eq "gate" ? "CLK" : ""}]
        set iterm NULL
        foreach candidate [$cell getITerms] {
            if {[$candidate isInputSignal] && ($input eq "" || [[$candidate getMTerm] getName] eq $input)} { set iterm $candidate }
        }
    }
    return $drivers
}

# ============================================================================
# Slew
# ============================================================================
# Each driver over the slew limit moves one flavour faster, if that takes
# it under ECO_SLEW_MARGIN of the limit.

set report [with_output_to_variable violators { report_check_types -max_slew -violators }]
set slew_swaps 0
foreach {line pin_name limit slew} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $violators] {
    set pin [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [eco_kind $inst] eq "macro"} continue
    set test [list expr [format {[get_property [get_pins {%s}] slew_max] < %s * %s} $pin_name $slew_margin $limit]]
    if {[eco_try $inst faster [eco_floors] $test]} { incr slew_swaps }
    utl::info FLW 1022 [format "last swaps: %s slew %.1f ps, limit %.1f ps, now %.1f ps" \
        $pin_name $slew $limit [get_property $pin slew_max]]
}

# ============================================================================
# Setup
# ============================================================================
# An endpoint under the setup margin gets the clock buffer in front of its
# own flop slowed, so that the capture edge comes later.

set setup_swaps 0
set captures {}
foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -slack_max $setup_margin] {
    set inst [sta::sta_to_db_inst [[$end pin] instance]]
    if {$inst ne "NULL" && [eco_kind $inst] eq "flop"} { lappend captures $inst }
}
foreach inst $captures {
    foreach cell [eco_clock_drivers $inst 1] {
        set test [list expr [format {[sta::time_sta_ui [sta::worst_slack_cmd max]] > %s} [eco_worst max]]]
        if {[eco_try $cell slower [list -1e9 [lindex [eco_floors] 1]] $test]} { incr setup_swaps }
    }
}
utl::info FLW 1026 "last swaps: $setup_swaps capture clock swaps for setup"

# ============================================================================
# Port register window
# ============================================================================
# An early port register gets its clock buffers and gate slowed from the
# leaf up, a late one sped up, until it stands inside the window.

set skew_swaps 0
utl::info FLW 1023 [format "last swaps: %d port registers outside the window, worst %.1f ps" \
    [dict size $::eco_misses] [eco_worst_deviation $::eco_misses]]
foreach name [dict keys $::eco_misses] {
    foreach cell [eco_clock_drivers [$block findInst $name] 4] {
        if {![dict exists $::eco_misses $name]} break
        set deviation [dict get $::eco_misses $name]
        set direction [expr {$deviation < 0 ? "slower" : "faster"}]
        set test [list expr [format {![dict exists $::eco_trial {%s}] || abs([dict get $::eco_trial {%s}]) < %s} $name $name [expr {abs($deviation)}]]]
        if {[eco_try $cell $direction [eco_floors] $test]} { incr skew_swaps }
    }
}
utl::info FLW 1024 [format "last swaps: %d clock swaps, %d port registers outside the window, worst %.1f ps" \
    $skew_swaps [dict size $::eco_misses] [eco_worst_deviation $::eco_misses]]
dict for {name deviation} $::eco_misses {
    utl::info FLW 1025 [format "last swaps: port register %s at %.1f ps from the mean" $name $deviation]
}

# ============================================================================
# Hold
# ============================================================================
# An endpoint under the hold margin gets its launching flop slowed, whose
# clock-to-output then comes later. The capturing flop is left alone, since
# a slower flop needs more hold.

set hold_swaps 0
set launches {}
foreach end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -slack_max $hold_margin] {
    set start [get_property $end startpoint]
    if {$start eq "" || [$start instance] eq ""} continue
    set inst [sta::sta_to_db_inst [$start instance]]
    if {$inst ne "NULL" && [eco_kind $inst] eq "flop" && $inst ni $launches} { lappend launches $inst }
}
foreach inst $launches {
    set test [list expr [format {[sta::time_sta_ui [sta::worst_slack_cmd min]] > %s} [eco_worst min]]]
    if {[eco_try $inst slower [list [lindex [eco_floors] 0] -1e9] $test]} { incr hold_swaps }
}
utl::info FLW 1027 "last swaps: $hold_swaps launching flops swapped for hold"

# ============================================================================
# Checks and result
# ============================================================================

foreach line $::eco_log { utl::info FLW 1028 "last swaps: $line" }

set open 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr open }
}
if {$open > 0} { utl::error FLW 1029 "last swaps: $open nets without wires" }

eco_figures "after"
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
