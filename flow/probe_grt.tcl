# ============================================================================
# probe_grt.tcl
# Global route and timing probe of a floorplan
# ============================================================================

# Run through the flow's make 'run' target after the tree stage. Routes the
# tree stage's database globally without repair, as the routing stage would
# before its own repair, and reports what decides a floorplan: overflow,
# wire length, nets routed far beyond their pins' box, and slack with the
# global-route parasitics. Nothing is written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/probe_congestion.rpt -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# ---------------------------------------------------------------- detours
set block [ord::get_db_block]
set report [file join $::env(REPORTS_DIR) probe_wire_length.csv]
report_wire_length -net [get_nets *] -global_route -file $report
set lengths {}
set stream [open $report r]
gets $stream
while {[gets $stream line] >= 0} {
  # Rows are "grt: NET LENGTH PINS"
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 4 || [lindex $fields 0] ne "grt:" || ![string is double -strict [lindex $fields 2]]} {
    utl::error FLW 941 "probe_grt.tcl: unread line in $report: $line"
  }
  dict set lengths [lindex $fields 1] [lindex $fields 2]
}
close $stream
if {[dict size $lengths] == 0} {
  utl::error FLW 942 "probe_grt.tcl: no net lengths in $report"
}

set long 0
set detoured 0
set routed_total 0.0
set box_total 0.0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {![dict exists $lengths $name]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} continue
  set box [expr {[ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                                              + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
  set routed [dict get $lengths $name]
  if {$box < 50.0} continue
  incr long
  set routed_total [expr {$routed_total + $routed}]
  set box_total [expr {$box_total + $box}]
  if {$routed > 2.0 * $box} { incr detoured }
}
utl::info FLW 940 [format "probe_grt.tcl: %d nets over 50 um of pin box, %d routed over twice their box, routed/box %.3f" \
  $long $detoured [expr {$routed_total / $box_total}]]

# ---------------------------------------------------------------- timing
report_tns
report_wns
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -violators -format end
