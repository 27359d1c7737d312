# ============================================================================
# after_global_route.tcl
# Test clocking hold repair, then a last repair on the final global routes
# ============================================================================

# The repair after global routing sees the functional clocking only, and it
# resized or removed delay cells that the tree stage had put in for the test
# clocking, while routing lengthened the PHY domains' test clock offset. The
# test-clocking hold repair therefore runs again here, after a last repair
# of setup and functional hold on the routes as they now stand.
source [file join $::env(FLOW_DIR) test_hold.tcl]

# ---------------------------------------------------------------- detours
# Each legalization after a repair moves neighbouring cells, and their nets
# are routed again around routes already laid. In flow-full4 some of these
# short nets were sent up to 2 mm round the crowded middle of the core after
# the last timing repair had run (runs/flow-full4.rst). The nets routed far
# beyond their pins' box are counted, and setup is repaired once more on the
# routes as they now stand.
proc ::hfbs_count_detours {tag} {
  set report [file join $::env(REPORTS_DIR) grt_wire_length_$tag.txt]
  report_wire_length -net [get_nets *] -global_route -file $report
  set lengths {}
  set stream [open $report r]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4 || [lindex $fields 0] ne "grt:" || ![string is double -strict [lindex $fields 2]]} {
      utl::error FLW 943 "after_global_route.tcl: unread line in $report: $line"
    }
    dict set lengths [lindex $fields 1] [lindex $fields 2]
  }
  close $stream
  if {[dict size $lengths] == 0} {
    utl::error FLW 944 "after_global_route.tcl: no net lengths in $report"
  }
  set detoured 0
  set worst 0.0
  set worst_net ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {![dict exists $lengths $name]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} continue
    set box [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set routed [dict get $lengths $name]
    set extra [expr {$routed - 2.0 * $box}]
    if {$extra > 200.0} {
      incr detoured
      if {$extra > $worst} { set worst $extra; set worst_net $name }
    }
  }
  utl::info FLW 945 [format "after_global_route.tcl: %s: %d nets routed over twice their pins' box plus 200 um, worst %s (%.0f um over)" \
    $tag $detoured $worst_net $worst]
}

proc ::hfbs_report_slack {tag} {
  utl::info FLW 946 [format "after_global_route.tcl: %s: worst setup %.3f ns, TNS %.1f ns, worst hold %.3f ns" $tag \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

estimate_parasitics -global_routing
::hfbs_count_detours before_last_repair
::hfbs_report_slack before_last_repair

# The last repair keeps every buffer in place, so that no hold or test
# clocking delay cell is taken out, and it is held to a bounded number of
# passes: the endpoints that the stage's own repair could not mend are not
# worked again at length. The order follows the stage's own repair: repair
# first, then the test-clocking hold repair and the legalization of all new
# cells in one incremental pass.
repair_design_helper
repair_timing -setup -setup_margin $::env(HFBS_GRT_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffer_removal -max_passes 400 -verbose
repair_timing -hold -hold_margin $::env(HFBS_GRT_HOLD_MARGIN) -skip_buffer_removal -verbose
global_route -start_incremental
estimate_parasitics -global_routing
::hfbs_test_hold_repair $::env(HOLD_SLACK_MARGIN) 0.6
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
::hfbs_count_detours after_last_repair
::hfbs_report_slack after_last_repair

# ---------------------------------------------------------------- after the legalization
# The legalization above moves the repair's cells and their neighbours, and
# their nets are routed again around the routes already laid. On the 3520 um
# outline one such net was sent 2 mm round an SRAM, its driver's slew rose to
# 4.1 ns and its path fell from +0.186 to -0.364 ns. Slew, capacitance and
# setup are repaired once more on these routes, keeping every buffer.
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal -max_passes 100 -verbose
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
::hfbs_count_detours after_final_repair
::hfbs_report_slack after_final_repair

# ---------------------------------------------------------------- macro pin diodes
# Timing repair since placement has split some macro input nets, leaving the
# placement's diode on the driver's side. A macro input, or a gate on a PHY
# output, with no diode of its net within reach gets one now, legalized with
# every other cell locked so that no routed net moves.
set ::hfbs_diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_master $::hfbs_diode_master
set phy_masters  {usb_phy_ctrl sata_phy}
set block        [ord::get_db_block]
set core         [$block getCoreArea]
set pin_offset   [ord::microns_to_dbu 7.0]
set pin_reach    [ord::microns_to_dbu 30.0]
set gate_reach   [ord::microns_to_dbu 10.0]

proc ::hfbs_centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::hfbs_has_diode {net x y reach} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne $::hfbs_diode_master} {
      continue
    }
    lassign [::hfbs_centre_of $iterm] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc ::hfbs_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

global_route -start_incremental
set late_diodes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set phy [expr {[$master getName] in $phy_masters}]
  foreach iterm [$inst getITerms] {
    set net   [$iterm getNet]
    set mterm [$iterm getMTerm]
    # A PHY clock output has a black box for a driver as much as any other
    # PHY output, so its gates take diodes too.
    set kinds [expr {$phy && [$mterm getIoType] eq "OUTPUT" ? {SIGNAL CLOCK} : {SIGNAL}}]
    if {$net eq "NULL" || [$net getSigType] ni $kinds || [$mterm getSigType] ni $kinds
        || [string match *CLK [$mterm getName]] || [::hfbs_tie_net $net]} {
      continue
    }
    set spots {}
    if {[$mterm getIoType] eq "INPUT"} {
      lassign [::hfbs_centre_of $iterm] x y
      if {[::hfbs_has_diode $net $x $y $pin_reach]} {
        continue
      }
      set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $pin_offset}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $pin_offset}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $pin_offset}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $pin_offset}]]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] -> x y
      lappend spots [list $x $y]
    } elseif {$phy && [$mterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        set load_master [[$load getInst] getMaster]
        if {![$load isInputSignal] || [$load_master isBlock] || $load_master eq $diode_master} {
          continue
        }
        lassign [::hfbs_centre_of $load] x y
        if {![::hfbs_has_diode $net $x $y $gate_reach]} {
          lappend spots [list $x $y]
        }
      }
    }
    foreach spot $spots {
      lassign $spot x y
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
      set diode [odb::dbInst_create $block $diode_master "late_diode_[llength $late_diodes]"]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      lappend late_diodes $diode
    }
  }
}

if {[llength $late_diodes]} {
  set late {}
  foreach diode $late_diodes {
    dict set late [$diode getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $late [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}
global_route -end_incremental -allow_congestion
utl::info FLW 947 "after_global_route.tcl: [llength $late_diodes] diodes added at macro inputs and PHY output gates"

# Nets that the last repair made or changed have had no antenna repair, so
# all nets are repaired again here. The margin acts on via layers only.
repair_antennas -iterations 5 -ratio_margin $::env(HFBS_GRT_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
estimate_parasitics -global_routing
::hfbs_report_slack after_antenna_repair

write_guides $::env(RESULTS_DIR)/route.guide
