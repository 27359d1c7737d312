# ============================================================================
# after_cts.tcl
# Port budgets on the built tree, then timing repair
# ============================================================================

# The port budgets count from the tree's mean arrival, which exists only
# now, so the constraints are read again before the repair that the stage
# itself skips.
set ::clock_tree_built 1
read_sdc $::env(HFBS_SDC)
estimate_parasitics -placement

# Test clock taps ahead of the repair, which then sees the new latencies
source [file join $::env(FLOW_DIR) test_hold.tcl]
::hfbs_test_clock_taps
estimate_parasitics -placement
repair_timing_helper

# Hold on the test clocking, with 0.6 ns of setup kept on it. The core clock
# runs at 8.474 ns there against 8.0 ns for the USB clock in function, so
# that margin keeps every USB path that the test clocking shares.
::hfbs_test_hold_repair $::env(HOLD_SLACK_MARGIN) 0.6

detailed_placement
check_placement -verbose
