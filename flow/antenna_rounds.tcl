# ============================================================================
# antenna_rounds.tcl
# Antenna rounds after the first detailed route, as a flow stage of its own
# ============================================================================

# Run by flow.mk through the flow's 'run' target. It reads the first route
# (5_2_route_first.odb), which the flow's detailed route stage wrote with its
# own antenna loop turned off, and repeats that loop: diodes where the
# checker finds a net over the kit's ratio, then the router again, until the
# checker finds none or MAX_REPAIR_ANTENNAS_ITER_DRT rounds have run. The
# router gets the arguments that the flow's detailed route stage gives it.
# The result is 5_2_route_antenna.odb; flow.mk copies it to 5_2_route.odb for
# the fill cell step. A stop before the write leaves no result, and the stage
# is not stamped.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_first.odb 5_1_grt.sdc

if { ![design_is_routed] } {
  error "antenna_rounds.tcl: the first route has unrouted nets"
}

set_propagated_clock [all_clocks]

# The router's arguments, as the flow's detailed route stage builds them
set hfbs_route_args [list -verbose 1]
foreach {var flag} {
  dbProcessNode -db_process_node
  OR_SEED -or_seed
  OR_K -or_k
  VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
  VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
  REPAIR_PDN_VIA_LAYER -repair_pdn_vias
  DETAILED_ROUTE_END_ITERATION -droute_end_iter
} {
  if { [env_var_exists_and_non_empty $var] } {
    lappend hfbs_route_args $flag $::env($var)
  }
}
if { [env_var_equals DISABLE_VIA_GEN 1] } {
  lappend hfbs_route_args -disable_via_gen
}
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set hfbs_route_args $::env(DETAILED_ROUTE_ARGS)
} else {
  lappend hfbs_route_args -drc_report_iter_step 5
}
set hfbs_route_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] $hfbs_route_args]

set hfbs_rounds_max 5
if { [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  set hfbs_rounds_max $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
}

set hfbs_round 0
set hfbs_start [clock seconds]
while { $hfbs_round < $hfbs_rounds_max && [check_antennas] } {
  incr hfbs_round
  utl::info FLW 990 "antenna_rounds.tcl: round $hfbs_round of at most $hfbs_rounds_max"
  if { ![repair_antennas] } {
    utl::warn FLW 991 "antenna_rounds.tcl: the repair placed no diode, rounds end"
    break
  }
  detailed_route {*}$hfbs_route_args
  utl::info FLW 992 "antenna_rounds.tcl: round $hfbs_round ended after\
    [expr {([clock seconds] - $hfbs_start) / 60}] min"
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "antenna_rounds.tcl: the design has unrouted nets"
}
report_design_area
utl::info FLW 993 "antenna_rounds.tcl: $hfbs_round rounds"

write_db $::env(RESULTS_DIR)/5_2_route_antenna.odb
