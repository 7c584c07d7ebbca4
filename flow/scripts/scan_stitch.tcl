# ============================================================================
# scan_stitch.tcl : link scan flops into chains by placement
# ============================================================================
#
# Runs after global placement (POST_GLOBAL_PLACE_TCL). SCAN_CHAINS,
# SCAN_MAX_LENGTH and SCAN_CHAIN_CLOCKS (the clock of each chain, needed
# only with several clocks) come from the flow's settings. SCAN_FIRST_CHAIN
# (default 0) is the scan port index of the first chain, for a level whose
# lower indices belong to its blocks. Flops of each
# clock are cut into strips by x, and each strip is walked from the flop
# nearest its scan_in pin to the nearest unvisited flop, through the flops
# of one clock net before the next, ending on the flop nearest its
# scan_out pin. SDFH has only QN, so the data inverts at every
# stage.

set block       [ord::get_db_block]
set chains      $::env(SCAN_CHAINS)
set max_length  $::env(SCAN_MAX_LENGTH)
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]

proc scan_location {object} {
    if {[string match *dbBTerm* $object]} {
        set box [[lindex [$object getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_nearest {members x y} {
    set best 0
    set best_distance -1
    set position 0
    foreach member $members {
        set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $position
            set best_distance $distance
        }
        incr position
    }
    return $best
}

# A scan flop never meets a port directly: it gets a buffer beside the
# pin, as every other port has from the flow. A pin that stands over a
# macro, as the top's do over the slices, gets its buffer beside the flop
# instead. For scan_in, only the chain's first SI moves behind the buffer.
proc scan_port_buffer {term net name flop {si ""}} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master $name]
    set location [scan_location $term]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lassign $location x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set location [$flop getLocation]
            break
        }
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block "${name}_net"]
    if {$si ne ""} {
        $si disconnect
        $si connect $inner
    } else {
        $term disconnect
        $term connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
}

proc scan_clock_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc scan_output_net {inst suffix} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$suffix"]
        $iterm connect $net
    }
    return $net
}

# ============================================================================
# Flops by clock
# ============================================================================

set clock_names {}
foreach clock [all_clocks] { lappend clock_names [get_name $clock] }
if {[info exists ::env(SCAN_CHAIN_CLOCKS)] && $::env(SCAN_CHAIN_CLOCKS) ne ""} {
    set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
} elseif {[llength $clock_names] == 1} {
    set chain_clocks [lrepeat $chains [lindex $clock_names 0]]
} else {
    utl::error FLW 920 "scan: several clocks ($clock_names), set SCAN_CHAIN_CLOCKS"
}
if {[llength $chain_clocks] != $chains} {
    utl::error FLW 921 "scan: SCAN_CHAIN_CLOCKS names [llength $chain_clocks] chains, SCAN_CHAINS is $chains"
}

set domain_of [dict create]
foreach clock_name [lsort -unique $chain_clocks] {
    foreach cell [all_registers -cells -clock [get_clocks $clock_name]] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[dict exists $domain_of [$inst getName]]} {
            utl::error FLW 922 "scan: [$inst getName] is clocked by two chain clocks"
        }
        dict set domain_of [$inst getName] $clock_name
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
        utl::error FLW 923 "scan: [$inst getName] is clocked by no chain clock"
    }
}

# First stages of synchronizers may not end a chain
set sync_pattern [expr {[info exists ::env(SCAN_SYNC_FIRST_STAGE)] ? $::env(SCAN_SYNC_FIRST_STAGE) : "*sync*stage1*"}]

# ============================================================================
# Chains, clock by clock
# ============================================================================

set report {}
foreach clock_name [lsort -unique $chain_clocks] {
    set indices [lmap position [lsearch -all -exact $chain_clocks $clock_name] {expr {$first_chain + $position}}]
    set flops {}
    dict for {name domain} $domain_of {
        if {$domain eq $clock_name} {
            set inst [$block findInst $name]
            lappend flops [list {*}[scan_location $inst] $inst]
        }
    }
    set count [llength $flops]
    if {$count > [llength $indices] * $max_length} {
        utl::error FLW 924 "scan: $count flops on $clock_name need more than [llength $indices] chains of $max_length"
    }

    # Chains of this clock in order of their scan_in pins, west to east
    set ports {}
    foreach index $indices {
        set term [$block findBTerm "scan_in\[$index\]"]
        if {$term eq "NULL"} { utl::error FLW 925 "scan: no port scan_in\[$index\]" }
        lappend ports [list [lindex [scan_location $term] 0] $index $term]
    }
    set ports [lsort -integer -index 0 $ports]

    # Strips of equal count by x
    set flops [lsort -integer -index 0 $flops]
    set start 0
    set strip 0
    foreach port $ports {
        lassign $port port_x index in_term
        set size [expr {($count * ($strip + 1)) / [llength $ports] - $start}]
        set members [lrange $flops $start [expr {$start + $size - 1}]]
        incr start $size
        incr strip

        # The flop nearest the scan_out pin ends the chain, so the output
        # port path stays short.
        set out_term [$block findBTerm "scan_out\[$index\]"]
        if {$out_term eq "NULL"} { utl::error FLW 928 "scan: no port scan_out\[$index\]" }
        set best [scan_nearest $members {*}[scan_location $out_term]]
        set final [lindex $members $best]
        set members [lreplace $members $best $best]

        # Nearest-neighbour walk from the scan_in pin, one clock net at a time
        # Flops of one gated clock net share their part of the tree, so a
        # shift between them needs no hold buffer. Walking across the
        # interleaved clock nets of the context entries cost about one hold
        # buffer a flop.
        set groups [dict create]
        foreach member $members { dict lappend groups [scan_clock_net [lindex $member 2]] $member }
        lassign [scan_location $in_term] x y
        set order {}
        while {[dict size $groups]} {
            set remaining [concat {*}[dict values $groups]]
            set clock [scan_clock_net [lindex $remaining [scan_nearest $remaining $x $y] 2]]
            set group [dict get $groups $clock]
            dict unset groups $clock
            while {[llength $group]} {
                set best [scan_nearest $group $x $y]
                set chosen [lindex $group $best]
                lappend order [lindex $chosen 2]
                lassign $chosen x y
                set group [lreplace $group $best $best]
            }
        }
        if {[llength $final]} { lappend order [lindex $final 2] }
        if {![llength $order]} { utl::error FLW 926 "scan: chain $index on $clock_name is empty" }

        # Move a synchronizer's first stage away from the end
        set last [expr {[llength $order] - 1}]
        for {set position $last} {$position >= 0} {incr position -1} {
            if {![string match $sync_pattern [[lindex $order $position] getName]]} break
        }
        if {$position < 0} { utl::error FLW 927 "scan: chain $index holds only synchronizer first stages" }
        if {$position != $last} {
            set flop [lindex $order $position]
            set order [linsert [lreplace $order $position $position] end $flop]
        }

        # scan_in to the first SI
        set in_net [$in_term getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in_$index"]
            $in_term connect $in_net
        }
        set first_si [[lindex $order 0] findITerm SI]
        if {[$first_si getNet] ne "NULL"} { $first_si disconnect }
        $first_si connect $in_net
        scan_port_buffer $in_term $in_net "scan_in_buffer_$index" [lindex $order 0] $first_si

        # QN to the next SI
        for {set position 1} {$position < [llength $order]} {incr position} {
            set previous [lindex $order [expr {$position - 1}]]
            set net [scan_output_net $previous "$index\_$position"]
            set si [[lindex $order $position] findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $net
        }

        # Last QN to scan_out, in place of the RTL's tie
        set last_net [scan_output_net [lindex $order end] "$index\_out"]
        set load $out_term
        set net [$out_term getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set load [$driver findITerm A]
            set net [$load getNet]
        }
        if {$net ne "NULL"} {
            if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
                utl::error FLW 929 "scan: scan_out\[$index\] is driven by logic, not a tie"
            }
            $load disconnect
            set loads 0
            foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            if {$loads == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
            }
        }
        $load connect $last_net
        if {$load eq $out_term} {
            scan_port_buffer $out_term $last_net "scan_out_buffer_$index" [lindex $order end]
        }

        lappend report [format "chain %2d  %-10s %4d flops  first %s  last %s" $index $clock_name \
            [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
}

set channel [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $channel [join [lsort -dictionary $report] "\n"]
close $channel
foreach line [lsort -dictionary $report] { utl::info FLW 930 "scan: $line" }
