# ============================================================================
# cts.tcl : clock tree settings ahead of the tree builder
# ============================================================================

# Clock wires
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6 (MIN_CLK_ROUTING_LAYER). M5, at 19 ohm/um, stands for them.
set_wire_rc -clock -layer M5

# Clock gate spacing
# Each kind of context entry gate (key, result, state, walk) lands as a
# stack of 24 gates at one spot. Two sites of padding on each side spread
# them when the tree is legalized, so their nets leave over more tracks.
set_placement_padding -masters {ICGx1_ASAP7_75t_*} -left 2 -right 2

# SRAM clock gates
# The tree builder pads every branch to the latest one. An ICGx1 drove each
# SRAM clock pin at about 480 ps, 65 ps after the latest register group, so
# the SRAM gates take their final drive before the tree is built.
source [file join [file dirname [info script]] .. scripts align_macro_clocks.tcl]
size_macro_clock_gates fakeram* ICGx4_ASAP7_75t

# Ungated branch
# The root gate is the only gated load of the clock port. The port
# registers, credit counters and the arrival and command gates that stay on
# the free clock share one buffer, so that the tree builder delays them to
# the gated tree's latency with one chain instead of one chain for each.
# The tree builder leaves the port's net and this buffer's net unbuffered
# (CTS-0105), which suits their two and nine loads.
set ungated_loads {}
set ::ungated_registers {}
set ungated_x 0.0
set ungated_y 0.0
foreach iterm [[[ord::get_db_block] findNet clk] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getInst] getName] eq "u_slice_gate/u_icg"} continue
    lappend ungated_loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend ::ungated_registers [[$iterm getInst] getName]
    }
    lassign [$iterm getAvgXY] found x y
    set ungated_x [expr {$ungated_x + $x / 1000.0}]
    set ungated_y [expr {$ungated_y + $y / 1000.0}]
}
set count [llength $ungated_loads]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $ungated_loads \
    -location [list [expr {$ungated_x / $count}] [expr {$ungated_y / $count}]] \
    -buffer_name ungated_clkbuf -net_name ungated_clk
utl::info FLW 1004 "cts: $count loads of the clock port on ungated_clk"
