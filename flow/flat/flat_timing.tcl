# ============================================================================
# flat_timing.tcl : flat timing of the top and its eight slices
# ============================================================================
# Usage: FLAT_CORNER=SS FLAT_MODE=func FLAT_SDC=... FLAT_LIBS=... \
#          FLAT_TOP_OUT=... FLAT_SLICE_OUT=... FLAT_REPORTS=... \
#          sta -exit -no_init flat_timing.tcl
# Run from the repository root, one corner and mode a session.

set failures {}
set figures  {}

proc fail {text} {
    lappend ::failures $text
    puts "flat_timing: FAIL $text"
}

# Writes the summary line and leaves
proc finish {} {
    set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
    set line [format "%-3s %-6s" $::corner $::mode]
    foreach {name value} $::figures { append line [format " %s %s" $name $value] }
    append line " $verdict"
    if {[llength $::failures]} { append line " ([join $::failures {; }])" }
    if {$::reports ne ""} {
        set stream [open $::reports/summary.txt w]
        puts $stream $line
        close $stream
    }
    puts "flat_timing: $line"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc stop {text} {
    fail $text
    finish
}

set corner  ?
set mode    ?
set reports ""
foreach name {FLAT_CORNER FLAT_MODE FLAT_SDC FLAT_LIBS FLAT_TOP_OUT FLAT_SLICE_OUT FLAT_REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

set unannotated_limit 0
if {[info exists ::env(FLAT_UNANNOTATED_MAX)]} { set unannotated_limit $::env(FLAT_UNANNOTATED_MAX) }

set slice_count 8
set macro_cells {fakeram* fakeregfile*}

# ============================================================================
# Inputs
# ============================================================================

set top_netlist   $::env(FLAT_TOP_OUT)/layout/final.v
set slice_netlist $::env(FLAT_SLICE_OUT)/layout/final.v
set top_spef      $::env(FLAT_TOP_OUT)/parasitics/$corner.spef
set slice_spef    $::env(FLAT_SLICE_OUT)/parasitics/$corner.spef

foreach path [concat [list $top_netlist $slice_netlist $top_spef $slice_spef $::env(FLAT_SDC)] $::env(FLAT_LIBS)] {
    if {![file readable $path] || [file size $path] == 0} { fail "$path is missing or empty" }
}
if {[llength $failures]} finish

# ============================================================================
# Liberty
# ============================================================================

# OpenSTA passes no rising edge through an ICG whose enable or test enable is
# held at 1, so in shift mode every gated register would go untimed. The
# session reads a copy of each such library without the condition on the
# clock-to-output arc.
set gate_condition {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$}
file mkdir $reports/liberty
sta::suppress_msg_id 1212

foreach lib $::env(FLAT_LIBS) {
    set read_path $lib
    if {[file extension $lib] eq ".lib"} {
        set stream [open $lib r]
        set lines [split [read $stream] \n]
        close $stream
        set removed 0
        for {set index 1} {$index < [llength $lines]} {incr index} {
            if {[regexp $gate_condition [lindex $lines $index]] &&
                [regexp {timing_type : combinational} [lindex $lines $index-1]]} {
                lset lines $index ""
                incr removed
            }
        }
        if {$removed} {
            set read_path $reports/liberty/[file tail $lib]
            set stream [open $read_path w]
            puts -nonewline $stream [join $lines \n]
            close $stream
            puts "flat_timing: [file tail $lib] read without $removed ICG arc conditions"
        }
    }
    if {[catch {read_liberty $read_path} message]} { stop "Liberty $lib cannot be read: $message" }
}

foreach pattern $macro_cells {
    if {![llength [get_lib_cells -quiet */$pattern]]} { stop "no Liberty cell matches $pattern" }
}

# ============================================================================
# Netlists
# ============================================================================

foreach netlist [list $top_netlist $slice_netlist] {
    if {[catch {read_verilog $netlist} message]} { stop "$netlist cannot be read: $message" }
}
if {[catch {link_design -no_black_boxes pangolin_lpm} linked] || !$linked} {
    stop "pangolin_lpm does not link, a module or cell is missing"
}

# Every slice instance must be the netlist module, not a view or a black box
set top_instance [sta::top_instance]
set slices {}
for {set index 0} {$index < $slice_count} {incr index} {
    set instance [sta::find_instance u_slice_$index]
    if {$instance eq "NULL"} {
        fail "u_slice_$index is not in the netlist"
    } elseif {[$instance is_leaf] || [[$instance cell] name] ne "lpm_slice"} {
        fail "u_slice_$index is not linked to the netlist module lpm_slice"
    } else {
        lappend slices u_slice_$index
    }
}
if {[llength $failures]} finish

set leaves 0
set unmapped {}
foreach instance [sta::network_leaf_instances] {
    incr leaves
    if {[$instance liberty_cell] eq "NULL"} { dict incr unmapped [[$instance cell] name] }
}
if {[dict size $unmapped]} { stop "leaf cells without Liberty: $unmapped" }
puts "flat_timing: $leaves leaf instances, slices [join $slices { }]"

# ============================================================================
# Parasitics
# ============================================================================
# The top's SPEF names the slice pins at its level, and each slice's SPEF is
# read once for each instance below that instance's path.

proc read_parasitics {} {
    if {[catch {read_spef $::top_spef} message]} { stop "$::top_spef cannot be read: $message" }
    foreach slice $::slices {
        if {[catch {read_spef -path $slice $::slice_spef} message]} { stop "$::slice_spef cannot be read for $slice: $message" }
    }
}
read_parasitics

# ============================================================================
# Constraints
# ============================================================================
# Only the top's SDC is read. The slice ports are inner pins here, so the
# slices' port budgets give way to the real paths through the top, and the
# slice clock is the top's clk through each slice's clk pin.

# The functional mode holds scan_en by case analysis and the shift mode times
# it from the port, so the flow's setting that leaves it free must not leak
# in.
unset -nocomplain ::env(LPM_SCAN_EN_FREE)
set ::clock_tree_built 1

# The port budgets count from the mean clock arrival at the top's own
# registers, as in the top's run, where the slices and the tag SRAM are
# macros. While the SDC is read, the arrival helper sees only those.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set found [::sta::all_registers_flat {*}$args]
    if {"-clock_pins" ni $args} { return $found }
    set own {}
    foreach pin $found {
        set instance [$pin instance]
        if {[$instance parent] ne $::top_instance} continue
        set cell [[$instance liberty_cell] name]
        set macro 0
        foreach pattern $::macro_cells { if {[string match $pattern $cell]} { set macro 1 } }
        if {!$macro} { lappend own $pin }
    }
    return $own
}

# Every object that the SDC names must exist
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_flat
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} { lappend ::unmatched $message }
    ::sta::sta_warn_flat $id $message
}
set sdc_status [catch {read_sdc $::env(FLAT_SDC)} message]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_flat ::sta::sta_warn
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$sdc_status} { stop "$::env(FLAT_SDC) stops: $message" }
if {[llength $unmatched]} { stop "the SDC names what is not in the design: [join $unmatched {, }]" }

# ----------------------------------------------------------------------------
# Derates and analysis
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their arcs carry 10%
foreach pattern $macro_cells {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$pattern]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$pattern]
}

foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC asked for arrivals, after which the timer keeps each net's reduced
# model and misses the port loads. The parasitics are read again.
read_parasitics

# ----------------------------------------------------------------------------
# Clocks and annotation
# ----------------------------------------------------------------------------

if {![llength [all_clocks]]} { stop "the SDC creates no clock" }
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[$clock is_virtual] || ![llength [$clock sources]]} {
        fail "clock $name has no source in the design"
    } elseif {![llength [all_registers -clock $name]]} {
        fail "clock $name reaches no register"
    }
}

# A register is timed only if a clock reaches its clock pin on the edge that
# launches its output. Behind a stopped clock gate, the pin still lists the
# clock but sees only the other edge.
proc clocked {pin} {
    set vertex [lindex [$pin vertices] 0]
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    if {$active eq ""} { return 1 }
    set paths [$vertex path_iterator $active max]
    set found [$paths has_next]
    $paths finish
    return $found
}

# Clock arrivals are found before the pins are read
sta::worst_slack_cmd max
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {[sta::pin_sim_logic_value $pin] ni {0 1} && ![clocked $pin]} { incr unclocked }
}
lappend figures unclocked $unclocked
if {$unclocked} { fail "$unclocked register clock pins see no clock on their active edge" }

# ----------------------------------------------------------------------------
# Scan data in the functional mode
# ----------------------------------------------------------------------------
# The functional SDC holds scan_en at 0 by case analysis, and the tester holds
# the scan ports still. A scan flop's SI pin is left out only where the timer
# finds that flop's SE pin at a constant 0, so a scan mux that the case
# analysis does not reach stays timed.
if {$mode eq "func"} {
    set held {}
    set live 0
    foreach pin [get_pins -hierarchical */SI] {
        set enable [sta::find_pin "[get_full_name [$pin instance]]/SE"]
        if {$enable ne "NULL" && [sta::pin_sim_logic_value $enable] eq "0"} {
            lappend held $pin
        } else {
            incr live
        }
    }
    if {![llength $held] && !$live} { stop "no scan flop SI pin found" }
    if {[llength $held]} { set_false_path -to $held }
    lappend figures scan_data_held [llength $held] scan_data_timed $live
    puts "flat_timing: [llength $held] SI pins with SE at 0 left out, $live timed"
}

# Drivers without a net (the tree's dummy loads) carry no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> total] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "report_parasitic_annotation could not be read"
}
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[string match "Found * partially*" $name]} break
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { stop "unannotated driver $name is not in the netlist" }
    if {[$pin net] ne "NULL"} { incr unannotated }
}
incr unannotated $partial
lappend figures unannotated $unannotated
if {$unannotated > $unannotated_limit} {
    fail "$unannotated loaded nets lack parasitics (limit $unannotated_limit)"
}

# ============================================================================
# Path groups
# ============================================================================
# Paths through any slice pin but the clock cross the boundary. Paths that
# start and end in one slice are that slice's own.

set boundary {}
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        if {[get_name $pin] ne "$slice/clk"} { lappend boundary $pin }
    }
}
group_path -name boundary -through $boundary

set start_pins [all_registers -clock_pins]
set end_pins   [all_registers -data_pins]
foreach slice $slices {
    set starts {}
    set ends   {}
    foreach pin $start_pins { if {[string match $slice/* [get_full_name $pin]]} { lappend starts $pin } }
    foreach pin $end_pins   { if {[string match $slice/* [get_full_name $pin]]} { lappend ends $pin } }
    group_path -name $slice -from $starts -to $ends
}

# ============================================================================
# Slack
# ============================================================================

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

foreach {side check} {max setup min hold} {
    set wns [ps [sta::worst_slack_cmd $side]]
    set tns [ps [sta::total_negative_slack_cmd $side]]
    lappend figures ${check}_wns_ps $wns ${check}_tns_ps $tns
    if {$wns < 0} { fail "$check WNS $wns ps" }
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/$check.rpt
}

# Worst crossing path and worst path inside a slice, each side
foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -path_group boundary -group_path_count 1]
    if {![llength $ends]} { stop "no $check path crosses a slice boundary" }
    set end [lindex $ends 0]
    set slack [ps [$end slack]]
    lappend figures boundary_${check}_ps $slack
    if {$slack < 0} { fail "$check across the boundary $slack ps" }
    report_checks -path_delay $side -path_group boundary -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/boundary_$check.rpt

    # A later search frees the path ends of the one before, so only the
    # slack is kept.
    set slack ""
    foreach slice $slices {
        set ends [find_timing_paths -path_delay $side -path_group $slice -group_path_count 1]
        if {![llength $ends]} { stop "$slice has no $check path of its own" }
        set slice_slack [ps [[lindex $ends 0] slack]]
        if {$slack eq "" || $slice_slack < $slack} {
            set slack $slice_slack
            set worst_slice $slice
        }
    }
    lappend figures slice_${check}_ps $slack slice_${check}_in $worst_slice
    if {$slack < 0} { fail "$check inside $worst_slice $slack ps" }
    report_checks -path_delay $side -path_group $worst_slice -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/slice_$check.rpt
}

finish
