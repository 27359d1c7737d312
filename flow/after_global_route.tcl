# ============================================================================
# after_global_route.tcl
# Test clocking hold repair on global-route parasitics
# ============================================================================

# The repair after global routing sees the functional clocking only, and it
# resized or removed delay cells that the tree stage had put in for the test
# clocking, while routing lengthened the PHY domains' test clock offset. The
# test-clocking hold repair therefore runs again here, with its cells
# legalized and routed incrementally, and the guides are written again.
source [file join $::env(FLOW_DIR) test_hold.tcl]

global_route -start_incremental
estimate_parasitics -global_routing
::hfbs_test_hold_repair $::env(HOLD_SLACK_MARGIN) 0.6
detailed_placement
global_route -end_incremental -congestion_iterations 30 -allow_congestion

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
