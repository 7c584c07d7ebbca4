# ============================================================================
# cts_repair.tcl : gate clocks, port budgets and repair on the built tree
# ============================================================================

# Macro clock helpers
source [file join [file dirname [info script]] .. scripts align_macro_clocks.tcl]

# Constraints against the tree
# The port delays count from the mean clock arrival at the registers, which
# is known only now, so the slice SDC is read again.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
estimate_parasitics -placement

# SRAM clock gates
# An ICGx1 drove each macro's clock pin with a 400 ps slew at SS (run 22,
# against 320 ps), and with ICGx4 the macros were clocked 150 ps ahead of
# the registers (run 25), which took that from every path into an SRAM.
align_macro_clocks fakeram* clk ICGx4_ASAP7_75t BUFx12_ASAP7_75t_L 15.0
estimate_parasitics -placement

# Ungated registers
# They are port registers, which must stay within 5% of the period of the
# mean, and the tree builder delays them to its latest branch instead.
trim_register_delay $::ungated_registers clk 10.0
estimate_parasitics -placement

# Setup and hold
repair_timing_helper

# Hold, second pass
# One pass left the first flop of several scan chains (scan_in to SI) up to
# 32 ps short of hold with 125 ps of setup to spare (RSZ-0064).
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legal placement and slack
source [file join [file dirname [info script]] .. scripts cts_legalize.tcl]
