# ============================================================================
# clock_tree_levels.tcl : clock tree by level, hold buffers by unit
# ============================================================================
#
# Sourced by the clock reports of both levels, once the design, its
# parasitics and one corner are loaded. Each line starts with the prefix
# given.

# ----------------------------------------------------------------------------
# Tree by level
# ----------------------------------------------------------------------------
# The tree is walked from the clock port through buffers, inverters and
# clock gates. A level is one cell in series. Cells ahead of every gate
# switch in every cycle, also when the block is idle, so their power is
# given apart, with the clock's own activity at the loaded corner.

proc tree_cell_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return sink }
    set name [$master getName]
    if {[string match ICG* $name]} { return gate }
    if {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} {
        if {[string match delaybuf* [file tail [$inst getName]]]} { return delay }
        return buffer
    }
    return sink
}

# Returns 0 when the port is missing or drives no tree
proc report_tree_levels {port_name prefix} {
    set block [ord::get_db_block]
    set port  [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "${prefix}ERROR: no clock port $port_name"
        return 0
    }
    set table   [dict create]
    set visited [dict create]
    set free    {}
    set front   [list [list [$port getNet] 1 0]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net level gated
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set kind [tree_cell_kind $inst]
                if {$kind eq "sink"} {
                    dict incr table "$level sinks"
                    continue
                }
                if {[dict exists $visited [$inst getName]]} continue
                dict set visited [$inst getName] 1
                dict incr table "$level $kind"
                if {!$gated} { lappend free [$inst getName] }
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
                    dict lappend table "$level arrival" [get_property $pin arrival_max_rise]
                    lappend next [list [$output getNet] [expr {$level + 1}] [expr {$gated || $kind eq "gate"}]]
                }
            }
        }
        set front $next
    }
    if {![llength $free]} {
        puts "${prefix}ERROR: $port_name drives no clock buffer or gate"
        return 0
    }

    puts [format "%s%-8s %-6s %8s %8s %8s %8s %14s" $prefix $port_name level buffers delay gates sinks "arrival, mean"]
    for {set level 1} {[dict exists $table "$level arrival"] || [dict exists $table "$level sinks"]} {incr level} {
        set counts {}
        foreach kind {buffer delay gate sinks} {
            lappend counts [expr {[dict exists $table "$level $kind"] ? [dict get $table "$level $kind"] : 0}]
        }
        set arrival -
        if {[dict exists $table "$level arrival"]} {
            set times [dict get $table "$level arrival"]
            set arrival [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        }
        puts [format "%s%-8s %-6d %8d %8d %8d %8d %14s" $prefix $port_name $level {*}$counts $arrival]
    }

    set scene [sta::cmd_scene]
    set total 0.0
    set delay_total 0.0
    foreach name $free {
        lassign [sta::instance_power [get_cells $name] $scene] internal switching leakage
        set power [expr {$internal + $switching + $leakage}]
        set total [expr {$total + $power}]
        if {[string match delaybuf* [file tail $name]]} { set delay_total [expr {$delay_total + $power}] }
    }
    puts [format "%s%-8s ahead of every gate: %d cells, %.3f mW, of it delay buffers %.3f mW" $prefix $port_name \
        [llength $free] [expr {$total * 1e3}] [expr {$delay_total * 1e3}]]
    return 1
}

# ----------------------------------------------------------------------------
# Hold buffers by unit
# ----------------------------------------------------------------------------
# A hold buffer counts to the unit of the first cell with an RTL name that
# its output leads to, through buffers and gates that synthesis or repair
# named. Where a net has several loads, the first one is followed.

proc is_hold_buffer {inst} {
    return [regexp {(^|_)hold[0-9]+$|^eco_hold_[0-9]+$} [file tail [$inst getName]]]
}

proc rtl_unit {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[is_hold_buffer $inst] || ![regexp {^((u|g)_[^/.]+)} $name -> unit]} { return "" }
    regsub -all {\[[0-9]+\]} $unit {[*]} unit
    return $unit
}

proc hold_load_unit {inst} {
    for {set step 0} {$step < 32} {incr step} {
        set load ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {$load eq "" && [$other isInputSignal]} { set load [$other getInst] }
            }
        }
        if {$load eq ""} { return "(port or no load)" }
        set unit [rtl_unit $load]
        if {$unit ne ""} { return $unit }
        set inst $load
    }
    return "(not found)"
}

proc report_hold_units {prefix} {
    set units [dict create]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_hold_buffer $inst]} continue
        dict incr units [hold_load_unit $inst]
        incr total
    }
    puts [format "%s%-30s %8s" $prefix unit "hold buffers"]
    foreach unit [lsort [dict keys $units]] {
        puts [format "%s%-30s %8d" $prefix $unit [dict get $units $unit]]
    }
    puts [format "%s%-30s %8d" $prefix total $total]
}
