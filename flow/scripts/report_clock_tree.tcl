# ============================================================================
# report_clock_tree.tcl : clock insertion delay and skew of one corner
# ============================================================================
#
# Run through ORFS (make ... run RUN_SCRIPT=...) with CHECK_ODB, CHECK_SDC,
# CHECK_CORNER and CHECK_CLOCK_PORT. One corner is loaded, so every figure
# is that corner's. Wires are estimated from placement, clock wires as M5,
# unless CHECK_SPEF names parasitics. Exit status 1 when the clock has no
# tree.

foreach name {CHECK_ODB CHECK_SDC CHECK_CORNER CHECK_CLOCK_PORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
set corner $::env(CHECK_CORNER)
set libs_name [string toupper $corner]_LIB_FILES
if {![info exists ::env($libs_name)]} {
    puts "ERROR: no $libs_name for corner $corner"
    exit 1
}
foreach path [list $::env(CHECK_ODB) $::env(CHECK_SDC)] {
    if {![file readable $path]} {
        puts "ERROR: $path cannot be read"
        exit 1
    }
}

define_corners $corner
foreach lib $::env($libs_name) { read_liberty -corner $corner $lib }
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# ============================================================================
# Clock pins by kind
# ============================================================================

set registers {}
set macros {}
foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
        lappend macros $pin
    } else {
        lappend registers $pin
    }
}
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} continue
    set master_name [[$inst getMaster] getName]
    if {![string match BUF* $master_name] && ![string match INV* $master_name]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            incr buffers
        }
    }
}

proc latency {pin side} {
    return [get_property $pin arrival_${side}_rise]
}

# ============================================================================
# Registers
# ============================================================================

set late  {}
set early {}
foreach pin $registers {
    lappend late  [latency $pin max]
    lappend early [latency $pin min]
}
if {![llength $late]} {
    puts "ERROR: no register clock pin"
    exit 1
}
set count  [llength $late]
set mean   [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * $count)}]
set lowest [tcl::mathfunc::min {*}$early]
set latest [tcl::mathfunc::max {*}$late]
set middle {}
foreach time_late $late time_early $early { lappend middle [expr {($time_late + $time_early) / 2.0}] }
if {$buffers == 0 || $latest <= 0.0} {
    puts "ERROR: no clock buffer drives a clock net, the clock has no tree"
    exit 1
}

puts [format "corner %s, %d registers, %d clock gates, %d clock buffers and inverters" \
    $corner $count [llength $gates] $buffers]
puts [format "%-34s %9.1f ps" "insertion delay, mean" $mean]
puts [format "%-34s %9.1f ps" "insertion delay, earliest" $lowest]
puts [format "%-34s %9.1f ps" "insertion delay, latest" $latest]
puts [format "%-34s %9.1f ps" "skew, midway latencies" [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]]
puts [format "%-34s %9.1f ps" "spread, late minus early" [expr {$latest - $lowest}]]

# Spread around the mean
set sorted [lsort -real $late]
foreach fraction {0.01 0.50 0.99} {
    set value [lindex $sorted [expr {int($fraction * ($count - 1))}]]
    puts [format "%-34s %9.1f ps" "late latency, [expr {int($fraction * 100)}]th percentile" $value]
}

# ============================================================================
# Units
# ============================================================================
# Midway latency (between early and late) of each unit's registers, and its
# offset from the mean of all registers.

set unit_times [dict create]
foreach pin $registers time_late $late time_early $early {
    set name [get_full_name [$pin instance]]
    set unit [expr {[string first / $name] < 0 ? "(top)" : [lindex [split $name /] 0]}]
    regsub {\[[0-9]+\]} $unit {[*]} unit
    dict lappend unit_times $unit [expr {($time_late + $time_early) / 2.0}]
}
puts ""
puts [format "%-30s %6s %10s %10s %10s %10s" unit registers earliest mean latest "from mean"]
foreach unit [lsort [dict keys $unit_times]] {
    set times [dict get $unit_times $unit]
    set unit_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-30s %6d %10.1f %10.1f %10.1f %+10.1f" $unit [llength $times] \
        [tcl::mathfunc::min {*}$times] $unit_mean [tcl::mathfunc::max {*}$times] [expr {$unit_mean - $mean}]]
}

# ============================================================================
# SRAM clock pins against the registers
# ============================================================================

puts ""
puts [format "%-44s %10s %10s %12s" "SRAM clock pin" early late "from mean"]
foreach pin $macros {
    set pin_late  [latency $pin max]
    set pin_early [latency $pin min]
    puts [format "%-44s %10.1f %10.1f %+12.1f" [get_full_name $pin] $pin_early $pin_late \
        [expr {($pin_late + $pin_early) / 2.0 - $mean}]]
}

# ============================================================================
# Tree by level and hold buffers
# ============================================================================

source [file join [file dirname [info script]] clock_tree_levels.tcl]
puts ""
if {![report_tree_levels $::env(CHECK_CLOCK_PORT) ""]} { exit 1 }
puts ""
report_hold_units ""
exit 0
