# ============================================================================
# pangolin_lpm.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/pangolin_lpm.limits.toml"
design  = "designs/pangolin_lpm.json"
patience = 4

[files]
synth = "build/flow/pangolin_lpm/results/asap7/pangolin_lpm/base/1_2_yosys.v"
odb   = "build/flow/pangolin_lpm/results/asap7/pangolin_lpm/base/6_final.odb"
gds   = "build/flow/pangolin_lpm/results/asap7/pangolin_lpm/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/pangolin_lpm.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pangolin_lpm.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# The functional budgets of the lookup, result, TCAM and ring ports come from
# the limits. The shift SDC holds those ports to the same budgets, and the
# scan ports get the project's own: 200 ps in func, where the tester holds
# them still, and 3 ns at the 10 ns shift clock.

[[timing.port]]
name      = "lk_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rs_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "tc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rg_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Clocks, resets and scan_en: driver and load only
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "lpm_slice"
lef  = "build/views/lpm_slice/lpm_slice.lef"
gds  = "build/flow/lpm_slice/results/asap7/lpm_slice/base/6_final.gds"
lib  = { slow = "build/views/lpm_slice/lpm_slice_slow.lib", fast = "build/views/lpm_slice/lpm_slice_fast.lib", typical = "build/views/lpm_slice/lpm_slice_typical.lib" }

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ============================================================================
# Crossings
# ============================================================================
# Every crossing is in the ring node, its FIFOs and the reset controller.
# Registers are named by their output nets where the flat netlist keeps the
# RTL name on the net. The shift mode times scan_en from its port, so the
# check searches it too, and the resets have an entry for each mode.

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "raw resets, each into two-flop synchronizers of the domains that it resets"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "the same raw resets into the same two-flop synchronizers, which the search also meets in shift mode now that scan_en is not held there"

[[crossing]]
scheme = "synchroniser"
from   = ["u_request_crossing.commit_gray", "u_request_crossing.read_gray",
          "u_response_crossing.commit_gray", "u_response_crossing.read_gray"]
reason = "Gray-coded FIFO read pointers and frame commit counts, each stepping by at most one per write clock edge, so one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.crossing_hold", "u_reset.ring_crossing_ack"]
reason = "level handshake: the core's hold request and the ring half's acknowledgement, which together order the emptying of the crossing FIFOs after both domains have seen a reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.bad_frame_toggle", "u_ring_node.overrun_toggle"]
reason = "error events as toggles, each held until the next event"

[[crossing]]
scheme = "qualified"
from   = ["u_request_crossing.g_entry*.word", "u_response_crossing.g_entry*.word",
          "u_request_crossing.g_entry*.last", "u_response_crossing.g_entry*.last"]
reason = "FIFO words and their last-word flags, read only in frames that the synchronized commit count has published and written only at entries above the synchronized read pointer"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
