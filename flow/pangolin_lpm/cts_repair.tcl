# ============================================================================
# cts_repair.tcl : macro clocks, port budgets and repair on the tree
# ============================================================================

# Clock tree helpers
source [file join [file dirname [info script]] .. scripts align_macro_clocks.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]

# Constraints against the tree
# Port delays count from the mean clock arrival at the registers, known only
# now, so the SDC is read again. ORFS has unset SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# Hold margin at the input ports
# Inputs with no minimum delay lost up to 34 ps of hold from this stage's
# estimate to the routed sign-off (scan_in[92] at FF, -23.8 ps, and
# tc_result[21] at SS, -19.3 ps, in top run 24). The core clock's inputs
# are taken 35 ps earlier from here on in the flow (4_cts.sdc keeps it), so
# repair buffers them. Sign-off reads the committed SDC. scan_en joins them,
# since the port's buffer drives u_reset's flops directly.
set_input_delay {*}$core -min -35 [concat $lookup_in $result_in $tcam_in $core_scan_in [get_ports scan_en]]
estimate_parasitics -placement

# Tag SRAM clock gates
# The tree builder clocked the macro's write and read gates about 50 ps
# ahead of the register mean (run 14). They are strengthened like the
# slice's and delayed by tree buffers to within 15 ps of the registers.
align_macro_clocks fakeregfile* clk ICGx4_ASAP7_75t BUFx12_ASAP7_75t_L 15.0
estimate_parasitics -placement

# Slice clock pins
# The tree reached the slices' clock pins 120 ps earlier than the top's
# register mean less the slices' own tree (run 17), which cost a hold
# buffer string on every slice output. Tree buffers ahead of each slice
# clock pin bring it to within 10 ps.
align_block_clocks lpm_slice clk $::slice_latency BUFx12_ASAP7_75t_L 10.0
estimate_parasitics -placement

# Heavy leaves and port registers
# 75 ps at the slow corner stands for sign-off's 60 ps at the typical one.
split_clock_leaves clk BUFx12_ASAP7_75t_L 75.0
split_clock_leaves ring_clk BUFx12_ASAP7_75t_L 75.0
align_port_clocks clk BUFx12_ASAP7_75t_L 15.0
align_port_clocks ring_clk BUFx12_ASAP7_75t_L 15.0
pull_late_port_clocks clk 15.0
pull_late_port_clocks ring_clk 15.0
estimate_parasitics -placement

# Slew and capacitance
# Repair at placement left 13 data pins up to 72 ps over the 320 ps slew
# limit at SS once routed (clock gate enables and reset fan-out, top run
# 27). The tree's hold buffers add load too, so repair runs again here
# with the margins of config.mk.
#
# repair_design cannot buffer ahead of a dont_touch load (RSZ-3006 on a pin
# cell's input net in top run 29), so the fixed pin cells are released for
# it, and any pin cell that it resizes gets its own master back, which keeps
# its M1 bar on the pin's track.
set pin_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "FIRM"} {
    dict set pin_masters [$inst getName] [[$inst getMaster] getName]
    $inst setDoNotTouch 0
  }
}
repair_design_helper
set restored 0
dict for {name master} $pin_masters {
  set inst [[ord::get_db_block] findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    replace_cell $name $master
    incr restored
  }
  $inst setDoNotTouch 1
}
utl::info FLW 997 "cts repair: [dict size $pin_masters] pin cells released for repair_design, $restored masters restored"
estimate_parasitics -placement

# Setup and hold
repair_timing_helper

# Hold at single load pins
# repair_timing left 189 endpoints under the margin in top run 37 (scan
# inputs 18.5 ps short at the fast corner, the tag SRAM's write data),
# where a driver's other loads had too little setup slack for a buffer.
# Two passes, since an endpoint gets at most four buffers in each.
source [file join [file dirname [info script]] .. scripts hold_load_buffers.tcl]
for {set pass 0} {$pass < 2} {incr pass} {
  buffer_hold_loads $::env(HOLD_SLACK_MARGIN) 9 BUFx2_ASAP7_75t_R 20
  estimate_parasitics -placement
}

# Legal placement and slack
source [file join [file dirname [info script]] .. scripts cts_legalize.tcl]
