# ============================================================================
# antenna_rounds.tcl
# Antenna rounds after the first detailed route, as a flow stage of its own
# ============================================================================

# Run by flow.mk through the flow's 'run' target. It reads the first route
# (5_2_route_first.odb), which the flow's detailed route stage wrote with its
# own antenna loop turned off, and repairs antennas in rounds: diodes on the
# nets that the checker finds over the kit's ratio, then the router again,
# until the checker finds none or MAX_REPAIR_ANTENNAS_ITER_DRT rounds have
# run. The router gets the arguments that the flow's detailed route stage
# gives it. The result is 5_2_route_antenna.odb; flow.mk copies it to
# 5_2_route.odb for the fill cell step. A stop before the write leaves no
# result, and the stage is not stamped.
#
# Unless HFBS_ANTENNA_GATES is 0 in the environment, a round gives a diode to every
# gate of each net over the ratio that has none of that net within
# HFBS_ANTENNA_NEAR um, in place of the flow's repair, which puts diodes
# only at the gates that are over the ratio on the present wires. In the
# five rounds of the verdict run (59, 14, 5, 1 and 1 nets) a rerouted net
# could go over at another of its gates, and each round costs a reroute of
# the whole chip (runs/verdict.rst, section 5; runs/route-time.rst). With a
# diode of 2.02 um2 the kit allows a cumulative ratio of several thousand
# in place of 200, so one beside each gate covers any route the router then
# takes, as long as it joins the diode below the layer of the long run. A
# round whose nets already have a diode at every gate falls back to the
# flow's repair. The diodes are placed inside an incremental global route,
# as the flow's repair does it, so that the nets lose their wires and get
# guides that reach the diodes. Decap cells beside each diode make room for
# it; they carry only the rails.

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

set hfbs_gates [expr {!([env_var_exists_and_non_empty HFBS_ANTENNA_GATES] && $::env(HFBS_ANTENNA_GATES) == 0)}]
set hfbs_near_um 10.0
if { [env_var_exists_and_non_empty HFBS_ANTENNA_NEAR] } {
  set hfbs_near_um $::env(HFBS_ANTENNA_NEAR)
}
# Nets with more gates than this get the flow's repair alone
set hfbs_gates_max 64

set hfbs_block [ord::get_db_block]
set hfbs_dbu [$hfbs_block getDbUnitsPerMicron]
set hfbs_diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if { $hfbs_diode_master eq "NULL" } {
  error "antenna_rounds.tcl: no diode master sg13g2_antennanp"
}

# The nets that the checker's report names. The report lists each net over
# the ratio on a line 'Net: NAME'; a count without names stops the stage.
proc ::hfbs_report_nets {report count} {
  set names {}
  set f [open $report]
  while { [gets $f line] >= 0 } {
    if { [regexp {^\s*Net:\s*(\S+)} $line -> name] } {
      lappend names $name
    }
  }
  close $f
  set names [lsort -unique $names]
  if { $count > 0 && [llength $names] == 0 } {
    error "antenna_rounds.tcl: the checker found $count violations, and its report $report names no net"
  }
  set nets {}
  foreach name $names {
    set net [$::hfbs_block findNet $name]
    if { $net eq "NULL" } {
      error "antenna_rounds.tcl: net $name of the report is not in the block"
    }
    lappend nets $net
  }
  return $nets
}

# Centre of an instance terminal, in database units
proc ::hfbs_iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Diodes for every gate of NETS that has no diode of its net nearby; returns
# the new diodes, placed on the gates, not yet legal.
proc ::hfbs_gate_diodes {nets round} {
  set near [expr {round($::hfbs_near_um * $::hfbs_dbu)}]
  set diodes {}
  foreach net $nets {
    set gates {}
    set have {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      if { [[$iterm getMTerm] getMaster] eq $::hfbs_diode_master } {
        lappend have [::hfbs_iterm_centre $iterm]
      } else {
        lappend gates $iterm
      }
    }
    if { [llength $gates] > $::hfbs_gates_max } {
      utl::info FLW 994 "antenna_rounds.tcl: [$net getName] has [llength $gates] gates, left to the flow's repair"
      continue
    }
    set index 0
    foreach iterm $gates {
      lassign [::hfbs_iterm_centre $iterm] x y
      set covered 0
      foreach point $have {
        lassign $point dx dy
        if { abs($dx - $x) + abs($dy - $y) <= $near } {
          set covered 1
          break
        }
      }
      if { $covered } { continue }
      set diode [odb::dbInst_create $::hfbs_block $::hfbs_diode_master "ANTENNA_R${round}_[$net getId]_$index"]
      incr index
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend have [list $x $y]
      lappend diodes $diode
    }
  }
  return $diodes
}

# Removes the decap cells within reach of each diode, then legalizes the
# diodes with every other cell locked.
proc ::hfbs_place_diodes {diodes} {
  set reach_x [expr {4 * $::hfbs_dbu}]
  set reach_y [expr {4 * $::hfbs_dbu}]
  set bin [expr {20 * $::hfbs_dbu}]
  array set decaps {}
  foreach inst [$::hfbs_block getInsts] {
    if { ![string match sg13g2_decap_* [[$inst getMaster] getName]] } { continue }
    lassign [$inst getLocation] x y
    lappend decaps([expr {$x / $bin}],[expr {$y / $bin}]) $inst
  }
  set removed 0
  foreach diode $diodes {
    lassign [$diode getLocation] dx dy
    set x0 [expr {$dx - $reach_x}]
    set x1 [expr {$dx + $reach_x}]
    set y0 [expr {$dy - $reach_y}]
    set y1 [expr {$dy + $reach_y}]
    for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin} {incr j} {
        if { ![info exists decaps($i,$j)] } { continue }
        set kept {}
        foreach decap $decaps($i,$j) {
          set area [$decap getBBox]
          if { [$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1 } {
            odb::dbInst_destroy $decap
            incr removed
          } else {
            lappend kept $decap
          }
        }
        set decaps($i,$j) $kept
      }
    }
  }
  array set new {}
  foreach diode $diodes {
    set new([$diode getName]) 1
  }
  set locked {}
  foreach inst [$::hfbs_block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![info exists new([$inst getName])] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  return $removed
}

# The global router takes the flow's layers and capacities, which a session
# started from a database does not hold.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set hfbs_round 0
set hfbs_repaired 0
set hfbs_start [clock seconds]
while { $hfbs_round < $hfbs_rounds_max } {
  set hfbs_report [file join $::env(REPORTS_DIR) 5_2_antenna_round[expr {$hfbs_round + 1}].log]
  set hfbs_count [check_antennas -report_file $hfbs_report]
  if { !$hfbs_count } { break }
  incr hfbs_round
  set hfbs_nets [::hfbs_report_nets $hfbs_report $hfbs_count]
  utl::info FLW 990 "antenna_rounds.tcl: round $hfbs_round of at most $hfbs_rounds_max,\
    [llength $hfbs_nets] nets over the ratio"
  set hfbs_diodes {}
  if { $hfbs_gates } {
    global_route -start_incremental
    set hfbs_diodes [::hfbs_gate_diodes $hfbs_nets $hfbs_round]
    if { [llength $hfbs_diodes] } {
      set hfbs_removed [::hfbs_place_diodes $hfbs_diodes]
      utl::info FLW 995 "antenna_rounds.tcl: [llength $hfbs_diodes] diodes at the gates,\
        $hfbs_removed decap cells removed beside them"
    }
    global_route -end_incremental -allow_congestion
  }
  if { ![llength $hfbs_diodes] } {
    # The flow's repair returns its count of diodes over the session
    set hfbs_total [repair_antennas]
    if { $hfbs_total <= $hfbs_repaired } {
      utl::warn FLW 991 "antenna_rounds.tcl: the repair placed no diode, rounds end"
      break
    }
    set hfbs_repaired $hfbs_total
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
