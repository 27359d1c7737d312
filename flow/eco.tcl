# ============================================================================
# eco.tcl
# Timing repair on the routed chip with sign-off parasitics
# ============================================================================

# Run through the flow's make 'run' target in the variant that receives the
# result. ECO_ODB and ECO_SDC name the routed database and its constraints,
# ECO_SPEF_SLOW and ECO_SPEF_FAST the parasitics that sign-off extracted
# from it. The result is written as 6_1_fill.odb of this variant, so that the
# flow's final report and GDS steps can follow.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------- positions before
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ---------------------------------------------------------------- repair
# Only the plain fillers come out. The decap cells stay where they were
# before routing, since decap placed next to routed pins breaks Metal1
# spacing.
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
repair_design -verbose
repair_timing -setup_margin 0.02 -hold_margin 0.03 -verbose
detailed_placement
check_placement -verbose

# The router keeps the old wires of a net whose pins were resized, moved or
# joined by a new cell unless they are destroyed.
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial]} continue
    lappend touched $net
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 990 "eco.tcl: [llength $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# ---------------------------------------------------------------- fill, save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
