# ============================================================================
# pangolin_lpm.sdc : top level, functional mode
# ============================================================================

# Times in ps, capacitance in fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 889   [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The tag SRAM has a typical view only, so it carries 10% each way in place of
# the 5% that the rest of the design gets.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds every scan mux and clock gate test enable off. The
# flow sets LPM_SCAN_EN_FREE to leave scan_en switching, so that shift paths
# also get hold repair at the core period.
if {![info exists ::env(LPM_SCAN_EN_FREE)] || !$::env(LPM_SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Lookup port, west edge (clk)
# ----------------------------------------------------------------------------

set lookup_in  [get_ports {lk_valid lk_data[*]}]
set lookup_out [get_ports lk_ready]

set_input_delay  {*}$core -max 400 $lookup_in
set_input_delay  {*}$core -min 0   $lookup_in
set_output_delay {*}$core -max 400 $lookup_out
set_output_delay {*}$core -min 0   $lookup_out

# ----------------------------------------------------------------------------
# Result port, east edge (clk)
# ----------------------------------------------------------------------------

set result_in  [get_ports rs_credit]
set result_out [get_ports {rs_valid rs_data[*]}]

set_input_delay  {*}$core -max 445 $result_in
set_input_delay  {*}$core -min 0   $result_in
set_output_delay {*}$core -max 445 $result_out
set_output_delay {*}$core -min 0   $result_out

# ----------------------------------------------------------------------------
# TCAM interface, north edge (clk)
# ----------------------------------------------------------------------------

set tcam_in  [get_ports {tc_result_valid tc_result[*]}]
set tcam_out [get_ports {tc_key_valid tc_key[*]}]

set_input_delay  {*}$core -max 360 $tcam_in
set_input_delay  {*}$core -min 0   $tcam_in
set_output_delay {*}$core -max 360 $tcam_out
set_output_delay {*}$core -min 0   $tcam_out

# ----------------------------------------------------------------------------
# Register ring, south edge (ring_clk)
# ----------------------------------------------------------------------------

set ring_in  [get_ports {rg_in_valid rg_in_data[*]}]
set ring_out [get_ports {rg_out_valid rg_out_data[*]}]

set_input_delay  {*}$ring -max 5000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# ----------------------------------------------------------------------------
# Scan ports, south edge
# ----------------------------------------------------------------------------

# Chains 93 to 95 are on ring_clk and all others on clk. The tester holds
# the scan ports still in this mode, so they get a short budget (200 ps),
# which leaves most of the period to the wires to the far slices (over 300 um).
set core_scan_in  {}
set core_scan_out {}
set ring_scan_in  {}
set ring_scan_out {}
foreach port [get_ports {scan_in[*]}] {
  regexp {\[([0-9]+)\]} [get_full_name $port] -> chain
  if {$chain >= 93} { lappend ring_scan_in $port } else { lappend core_scan_in $port }
}
foreach port [get_ports {scan_out[*]}] {
  regexp {\[([0-9]+)\]} [get_full_name $port] -> chain
  if {$chain >= 93} { lappend ring_scan_out $port } else { lappend core_scan_out $port }
}

set_input_delay  {*}$core -max 200 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 200 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out
set_input_delay  {*}$ring -max 200 $ring_scan_in
set_input_delay  {*}$ring -min 0   $ring_scan_in
set_output_delay {*}$ring -max 200 $ring_scan_out
set_output_delay {*}$ring -min 0   $ring_scan_out

# scan_en is static in this mode: sign-off holds it at 0 here and times it
# in shift mode (pangolin_lpm.shift.sdc). The flow leaves it free so that
# the scan-mux paths are timed and repaired. Counted from the mean register
# arrival (874 ps at SS in top run 17) at the full budget, it reached the
# slices' clock pins 480 ps late, and counted from the clock edge, it drew
# 870 ps of hold buffers onto every scan enable (run 18), so the flow counts
# it from the mean with no delay. Only its setup is cut in the flow: its
# hold, from the same mean as in shift mode, gets repaired (top run 27 left
# -25.4 ps on scan_en into u_reset, which the port's buffer drives directly).
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
if {[info exists ::env(LPM_SCAN_EN_FREE)] && $::env(LPM_SCAN_EN_FREE)} {
  set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Reference clocks for the reset bounds below. They name the clock alone,
# not the mean register arrival: with a reference pin the bound started at
# the tree's latency (840 ps at SS) and no wire could meet it.
set_input_delay -clock clk      -max 0 [get_ports rst_n]
set_input_delay -clock clk      -min 0 [get_ports rst_n]
set_input_delay -clock ring_clk -max 0 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0 [get_ports ring_rst_n]

# rst_n and ring_rst_n are asynchronous to both clocks and reach only the
# first stage of their synchronizers. Each is bounded to half a core period,
# without clock latency, so that its wire is buffered like any other net.
set_max_delay 445 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# A synchronizer takes an asynchronous input at any time, so the resets have
# no hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Ring crossings (clk and ring_clk)
# ----------------------------------------------------------------------------

# The only paths between the clocks are the Gray-coded read pointers and
# commit counts of the ring node's FIFOs, their words and last-word flags,
# and the reset and toggle handshakes. Each is read through a synchronizer,
# or only after its count has been synchronized. A Gray count steps by at
# most one per write edge. One core period, without clock latency, keeps
# its bits in order and the words settled before their count arrives.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold does not apply between asynchronous clocks, since the synchronizers
# absorb any arrival time.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
