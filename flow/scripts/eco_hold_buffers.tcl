# ============================================================================
# eco_hold_buffers.tcl : hold buffers on a routed database
# ============================================================================
#
# Runs after eco_vt_swap.tcl on 5_4_eco.odb and writes it back. A hold path
# whose cells are all RVT already has no slower flavour, so the swap stage
# leaves it. Here each endpoint still under ECO_HOLD_MARGIN gets buffers in
# front of its pin, the nets they split lose their wires, and the router
# routes them again. The stage fails if the router leaves more markers than
# the route stage did, or a net without wires.
#
# Options (environment):
#   ECO_HOLD_MARGIN    endpoints under it get buffers (ps, default 4)
#   ECO_REPAIR_DESIGN  1: repair_design (slew, capacitance, fanout) first
#   ECO_GUIDES         1: no global route; the changed nets get guides from
#                      eco_guides.tcl (their old guides, patched to the new
#                      pins), the nets near them stay routed and every
#                      other signal net is held as fixed shapes for the
#                      route, and the stage fails on any router marker on
#                      the routed nets. For
#                      the top, where a global route in a new session
#                      rewrites the guides of thousands of nets (run record
#                      19). Otherwise an incremental global route (the slice)
#   ECO_GRT_TCL        sourced for the incremental global route in place of
#                      set_routing_layers on ECO_ROUTING_LAYERS
#   ECO_DRT_TCL        sourced before the detailed route
#   ECO_DRT_END_ITER   the detailed router's last pass
# Every net whose pins, or whose cells' masters or places, the edits change
# loses its wires and is routed again.

# The threshold-voltage swaps keep every wire, so the extraction of the
# routed database still holds.
set eco_database 5_4_eco.odb
set eco_sdc      5_4_eco.sdc
set eco_guides [expr {[info exists ::env(ECO_GUIDES)] && $::env(ECO_GUIDES) eq "1"}]
set eco_required [expr {$eco_guides || [info exists ::env(ECO_GRT_TCL)] ? {RCX_RULES} : {ECO_ROUTING_LAYERS RCX_RULES}}]
source [file dirname [info script]]/eco_load.tcl
if {$eco_guides} {
    source [file dirname [info script]]/eco_guides.tcl
}

proc eco_env {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

set margin      [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 4}]
set step        [expr {[info exists ::env(ECO_HOLD_STEP)] ? $::env(ECO_HOLD_STEP) : 9}]
set cell_name   [expr {[info exists ::env(ECO_HOLD_CELL)] ? $::env(ECO_HOLD_CELL) : "BUFx2_ASAP7_75t_R"}]
set hold_cell   [get_lib_cells */$cell_name]
if {[llength $hold_cell] == 0} { utl::error FLW 972 "eco hold: no cell $cell_name" }

# The router's own markers before the ECO, which it must not add to. With
# ECO_GUIDES the stage runs after the pin track step, which removes the
# route's edge pin markers, so no marker may be left.
if {$eco_guides} {
    set markers_before 0
} else {
    set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
    if {![file readable $drc_report]} { utl::error FLW 968 "eco hold: $drc_report cannot be read" }
    set channel [open $drc_report]
    set markers_before [llength [regexp -all -inline -line {^violation type} [read $channel]]]
    close $channel
}

# ============================================================================
# Endpoints
# ============================================================================
# Each data pin under the margin gets one buffer for every 9 ps it lacks
# (a BUFx2 at FF), at most four, unless its setup slack is too small to
# carry them (about 20 ps each at SS).

# A new search frees the paths of the last, so the pins are taken first.
set candidates [dict create]
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200 -slack_max $margin] {
    set pin_object [$path pin]
    if {![dict exists $candidates $pin_object]} {
        dict set candidates $pin_object [sta::time_sta_ui [$path slack]]
    }
}

set pins {}
set pin_objects [dict create]
set pin_buffers [dict create]
dict for {pin_object hold} $candidates {
    set pin [get_full_name $pin_object]
    if {[sta::sta_to_db_pin $pin_object] eq "NULL"} {
        utl::warn FLW 977 "eco hold: $pin left, it is a port"
        continue
    }
    set count [expr {min(4, int(ceil(($margin - $hold) / double($step))))}]
    set setup_path [lindex [find_timing_paths -path_delay max -to $pin_object] 0]
    set setup [expr {$setup_path eq "" ? 1e6 : [sta::time_sta_ui [$setup_path slack]]}]
    if {$setup < 10 + 20 * $count} {
        utl::warn FLW 973 [format "eco hold: %s left, setup slack %.1f ps" $pin $setup]
        continue
    }
    lappend pins $pin
    dict set pin_objects $pin $pin_object
    dict set pin_buffers $pin $count
    utl::info FLW 978 [format "eco hold: %s, hold %.1f ps, setup %.1f ps, %d buffers" $pin $hold $setup $count]
}
utl::info FLW 974 "eco hold: [llength $pins] endpoints under $margin ps"
if {[llength $pins] == 0 && [eco_env ECO_REPAIR_DESIGN] ne "1"} {
    # The wires are unchanged, so the input parasitics serve the next step
    file copy -force $spef $::env(RESULTS_DIR)/5_4_eco_hold.spef
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
    exit
}

# ============================================================================
# Buffers
# ============================================================================

if {$eco_guides} {
    # nothing: the guides are written after the edits
} elseif {[eco_env ECO_GRT_TCL] ne ""} {
    source $::env(ECO_GRT_TCL)
    global_route -start_incremental
} else {
    lassign $::env(ECO_ROUTING_LAYERS) bottom top
    set_routing_layers -signal $bottom-$top -clock $bottom-$top
    global_route -start_incremental
}

remove_fillers
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}

# What each cell and net is before the edits, to find the nets they touch
proc eco_snapshot {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state inst,[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set terms [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        dict set state net,[$net getName] [lsort $terms]
    }
    return $state
}
set before [eco_snapshot $block]
set old_guides [dict create]
if {$eco_guides} {
    foreach net [$block getNets] {
        if {![$net isSpecial]} { dict set old_guides [$net getName] [eco_guides $net] }
    }
}

if {[eco_env ECO_REPAIR_DESIGN] eq "1"} {
    estimate_parasitics -placement
    repair_design
    # Resized cells may need to move; new cells are PLACED already.
    foreach inst [$block getInsts] {
        set key inst,[$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $key]
            && [lindex [dict get $before $key] 0] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
}

set index 0
foreach pin $pins {
    set iterm [sta::sta_to_db_pin [dict get $pin_objects $pin]]
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    for {set buffer 0} {$buffer < [dict get $pin_buffers $pin]} {incr buffer} {
        insert_buffer -buffer_cell $cell_name -load_pins [dict get $pin_objects $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_hold_$index -net_name eco_hold_net_$index
        incr index
    }
}

detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [eco_snapshot $block]
set dirty {}
dict for {key value} $after {
    if {[dict exists $before $key] && [dict get $before $key] eq $value} continue
    set comma [string first , $key]
    set kind  [string range $key 0 [expr {$comma - 1}]]
    set name  [string range $key [expr {$comma + 1}] end]
    if {$kind eq "net"} {
        lappend dirty $name
    } else {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend dirty [$net getName] }
        }
    }
}
set dirty [lsort -unique $dirty]
foreach name $dirty {
    set net [$block findNet $name]
    if {$eco_guides} {
        set guides [expr {[dict exists $old_guides $name] ? [dict get $old_guides $name] : {}}]
        eco_write_guides $net [eco_patched_guides $net $guides]
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 967 "eco hold: [llength $dirty] nets to route again"

# ============================================================================
# Route
# ============================================================================

if {!$eco_guides} {
    global_route -end_incremental
}
if {[eco_env ECO_DRT_TCL] ne ""} {
    source $::env(ECO_DRT_TCL)
}
set drt_args {}
if {[eco_env ECO_DRT_END_ITER] ne ""} {
    lappend drt_args -droute_end_iter $::env(ECO_DRT_END_ITER)
}
if {$eco_guides} {
    # Access points for the new cells' pins, with every net still in the
    # router's view; the route then takes the stored ones (eco_guides.tcl)
    pin_access
    lassign [eco_hold_nets $block [lmap name $dirty { $block findNet $name }]] held kept
    lappend drt_args -no_pin_access
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_hold_drc.rpt -verbose 1 {*}$drt_args
set markers [detailed_route_num_drvs]
if {$eco_guides} {
    eco_release_nets $held $kept
    # Only markers on the routed nets count: the neighbours' own markers
    # are the router checker's, as in eco_clock_nets.tcl
    lassign [eco_route_markers $::env(REPORTS_DIR)/5_4_eco_hold_drc.rpt \
      [lmap name $dirty { $block findNet $name }]] markers all_markers
    utl::info FLW 1057 "eco hold: $all_markers router markers in all, $markers on the routed nets"
}

filler_placement $::env(FILL_CELLS)
global_connect

set open 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr open }
}
utl::info FLW 975 "eco hold: $index buffers on [llength $pins] endpoints, $markers router markers ($markers_before before), $open nets without wires"
if {$markers > $markers_before || $open > 0} { utl::error FLW 976 "eco hold: the ECO added router markers or open nets" }

# ============================================================================
# Timing with the new wires
# ============================================================================

lassign [eco_write_and_time $::env(RESULTS_DIR)/5_4_eco_hold.spef] setup hold
utl::info FLW 969 [format "eco hold: after the buffers setup %.1f ps, hold %.1f ps" $setup $hold]
