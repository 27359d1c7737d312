# ============================================================================
# eco.tcl
# Timing repair on the routed chip with extracted parasitics
# ============================================================================

# Run through the flow's make 'run' target in the variant that receives the
# result. ECO_ODB and ECO_SDC name the routed database and its constraints.
# The result is written as 6_1_fill.odb of this variant, so that the flow's
# final report and GDS steps can follow.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- extraction
# The kit's OpenRCX rules with the cut resistances that sign-off uses. The
# slow and fast corners take the nominal extraction with capacitance scaled
# by 1.12 and 0.88, as the sign-off parasitics of flow-full2 differ only so
# (runs/layer-rc.rst).
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set nominal [file join $::env(RESULTS_DIR) 6_eco_nominal.spef]
write_spef $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
  set source [open $nominal r]
  set target [open [file join $::env(RESULTS_DIR) 6_eco_$corner.spef] w]
  set units 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      incr units
    }
    puts $target $line
  }
  close $source
  close $target
  if {$units != 1} {
    utl::error FLW 991 "eco.tcl: $nominal has $units C_UNIT lines"
  }
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_eco_$corner.spef]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ---------------------------------------------------------------- positions before
set block [ord::get_db_block]
# Master, place and the net on each pin, so that swapped pins count too
proc ::hfbs_eco_state {inst} {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend state [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return $state
}
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [::hfbs_eco_state $inst]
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

# No hold repair on the test clocking here. On flow-full3 it inserted 3,309
# buffers for the shift D-pin misses, and func setup fell from +0.023 to
# -1.502 ns, since the same D pins take crossing paths with little setup
# margin in func.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
detailed_placement
check_placement -verbose

# The router keeps the old wires of a net whose pins were resized, moved or
# joined by a new cell unless they are destroyed.
set touched {}
foreach inst [$block getInsts] {
  set now [::hfbs_eco_state $inst]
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


# The chip's global route already ends with a few overflows at the SRAM
# edges, which the detailed router clears. Without a bound the incremental
# route spends its whole congestion budget on them.
global_route -end_incremental -congestion_iterations 10 -allow_congestion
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
