# ============================================================================
# report_paths.tcl
# Worst paths of a flow database at the slow corner
# ============================================================================

# Run through the flow's make 'run' target, so that the platform's libraries
# and layer parasitics are loaded as in the flow. REPORT_ODB names the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)

if {[string match *3_* $::env(REPORT_ODB)]} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

set out $::env(REPORT_OUT)
report_tns > $out
report_wns >> $out
report_worst_slack -max >> $out
report_worst_slack -min >> $out
report_checks -path_delay max -group_path_count 60 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format end >> $out
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 >> $out

# Worst slack of every endpoint, for grouping by unit
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max 0 -format end > $out.endpoints
