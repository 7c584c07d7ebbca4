# ============================================================================
# align_macro_clocks.tcl : macro and block clocks against the registers
# ============================================================================
#
# Sourced by the clock-tree hooks. The tree builder takes the clock gate in
# each SRAM wrapper as one more sink beside the unit gates, so the macro
# clock pin can sit about one gate and one subtree ahead of the registers.
# size_macro_clock_gates gives each such gate the drive for the macro's
# clock pin, ahead of the tree builder, and align_macro_clocks then puts
# tree buffers between the gate and the macro until the macro pin is within
# the tolerance of the registers' mean arrival at the slow corner.

proc macro_clock_gate {pin} {
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
        }
    }
    utl::error FLW 990 "clocks: [get_full_name $pin] is not driven by a clock gate"
}

proc register_mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} { utl::error FLW 991 "clocks: no register on $clock" }
    return [expr {$total / $count}]
}

proc macro_clock_pins {macros} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ $macros"]] {
        if {[get_property $pin is_clock] == 1} { lappend pins $pin }
    }
    return $pins
}

# gate_cell: the clock gate's drive; its threshold-voltage suffix is kept
proc size_macro_clock_gates {macros gate_cell} {
    set resized 0
    foreach pin [macro_clock_pins $macros] {
        set gate [macro_clock_gate $pin]
        regexp {_(L|R|SL)$} [[$gate getMaster] getName] -> flavour
        if {[[$gate getMaster] getName] ne "${gate_cell}_$flavour"} {
            replace_cell [$gate getName] ${gate_cell}_$flavour
            incr resized
        }
    }
    utl::info FLW 1003 "clocks: $resized macro clock gates resized to $gate_cell"
}

# macros: ref_name pattern of the macros; tolerance in ps. The buffers go
# between each gate and its macro, so that they switch only in the cycles
# in which the macro is enabled.
proc align_macro_clocks {macros clock gate_cell buffer_cell tolerance} {
    set pins [macro_clock_pins $macros]
    size_macro_clock_gates $macros $gate_cell
    estimate_parasitics -placement

    set mean [register_mean_arrival $clock]
    set added 0
    foreach pin $pins {
        set gate [macro_clock_gate $pin]
        set box  [$gate getBBox]
        set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        set before [get_property $pin arrival_max_rise]
        for {set stage 0} {$stage < 8} {incr stage} {
            if {[get_property $pin arrival_max_rise] >= $mean - $tolerance} break
            insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
                -location $location -buffer_name macro_clkbuf_$added -net_name macro_clk_$added
            incr added
            estimate_parasitics -placement
        }
        utl::info FLW 992 [format "clocks: %s from %.1f to %.1f ps, register mean %.1f ps" \
            [get_full_name $pin] $before [get_property $pin arrival_max_rise] $mean]
    }
    utl::info FLW 993 "clocks: $added buffers between [llength $pins] macro clock gates and their macros"
}

# A hardened block's registers sit behind its own tree, which its view
# gives as max_clock_tree_path. Tree buffers go ahead of each block's clock
# pin until the pin is reached no earlier than the registers' mean less
# that latency and the tolerance, at the slow corner.
proc align_block_clocks {block clock latency buffer_cell tolerance} {
    set mean   [register_mean_arrival $clock]
    set target [expr {$mean - $latency - $tolerance}]
    set added  0
    foreach inst [get_cells -hierarchical -filter "ref_name == $block"] {
        set pin [get_pins -of_objects $inst -filter "name == $clock"]
        if {[llength $pin] != 1} { utl::error FLW 994 "clocks: [get_full_name $inst] has no pin $clock" }
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        set before [get_property $pin arrival_max_rise]
        for {set stage 0} {$stage < 12} {incr stage} {
            if {[get_property $pin arrival_max_rise] >= $target} break
            insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location \
                -buffer_name block_clkbuf_$added -net_name block_clk_$added
            incr added
            estimate_parasitics -placement
        }
        utl::info FLW 995 [format "clocks: %s from %.1f to %.1f ps, target %.1f ps (mean %.1f less %.1f)" \
            [get_full_name $pin] $before [get_property $pin arrival_max_rise] $target $mean $latency]
    }
    utl::info FLW 996 "clocks: $added buffers ahead of the $block clock pins"
}

# The tree builder delays every branch to its latest one, so the registers
# on the free clock can land well behind the registers' mean. Delay buffers
# right ahead of them are taken out, one at a time, while their own mean
# arrival is later than the registers' mean by more than the tolerance, at
# the slow corner. registers: instance names that share one clock net.
proc trim_register_delay {registers clock tolerance} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set mean [register_mean_arrival $clock]
        set total 0.0
        foreach name $registers {
            set total [expr {$total + [get_property [sta::find_pin $name/CLK] arrival_max_rise]}]
        }
        set late [expr {$total / [llength $registers] - $mean}]
        if {$late <= $tolerance} break

        set net [[$block findITerm [lindex $registers 0]/CLK] getNet]
        set driver [[$net getFirstOutput] getInst]
        if {![string match delaybuf_* [$driver getName]]} break
        set upstream [[$driver findITerm A] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $upstream
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        estimate_parasitics -placement
    }
    utl::info FLW 1005 [format "clocks: %d delay buffers taken out ahead of %d registers, now %.1f ps behind the mean" \
        $removed [llength $registers] $late]
}
