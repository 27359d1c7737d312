# ============================================================================
# test_hold.tcl
# Hold repair on the test clocking
# ============================================================================

# In test mode every domain runs from the core_clk pad through the test
# clock muxes, so registers of the PHY domains and of the core domain are
# clocked from one edge through trees of different depth. The flow's own
# constraints time the functional clocking only, and the shift checks at
# sign-off (D and SCD pins, scan and slow pads against the pad edge) would
# miss hold. This procedure switches the session to the test clocking, with
# the reset, test mode and scan enable as the tester holds them in shift,
# repairs hold, and then restores the flow's constraints exactly.
proc ::hfbs_test_hold_repair {hold_margin setup_margin} {
  set test_mode_out [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" u_core.u_io.test_mode_q*] \
    -filter "direction == output"]
  set reset_port  [get_ports rst_n]
  set held_inputs [get_ports {bist_start strap[*]}]
  set scan_inputs [get_ports {scan_in[*]}]

  # Test clocking
  unset_case_analysis $test_mode_out
  set_case_analysis 1 $test_mode_out
  set_case_analysis 1 $reset_port
  unset_path_exceptions -hold -from $held_inputs
  unset_path_exceptions -hold -from $scan_inputs
  set_input_delay -clock core_clk -min 0.0 $held_inputs
  set_input_delay -clock core_clk -min 2.0 $scan_inputs

  set count [llength [[ord::get_db_block] getInsts]]
  utl::info FLW 960 [format "test_hold.tcl: worst hold slack on the test clocking %.3f ns" \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
  utl::info FLW 961 [format "test_hold.tcl: worst hold slack on the test clocking after repair %.3f ns" \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
  utl::info FLW 962 "test_hold.tcl: [expr {[llength [[ord::get_db_block] getInsts]] - $count}] hold buffers for the test clocking"

  # Functional clocking again
  unset_input_delay -clock core_clk -min $held_inputs
  unset_input_delay -clock core_clk -min $scan_inputs
  set_false_path -hold -from $held_inputs
  set_false_path -hold -from $scan_inputs
  unset_case_analysis $reset_port
  unset_case_analysis $test_mode_out
  set_case_analysis 0 $test_mode_out
}

# ============================================================================
# Test clock taps
# ============================================================================

# With test_mode set, the USB and SATA registers are clocked from the core
# clock pad through the test clock muxes and their own trees, and the tree
# builder hangs the mux A1 pins at leaves of the core macro tree. Each A1 is
# moved to the core tree net whose arrival, plus the estimated wire to the
# mux and everything below the mux, lands on the core register mean. Only
# nets reached from the pad through an even number of inverters and with
# fewer than eight loads are taken, so the polarity and the fanout limit of
# 8 hold.
proc ::hfbs_clock_source {net cache_name} {
  upvar #0 $cache_name cache
  set name [$net getName]
  if {[info exists cache($name)]} {
    return $cache($name)
  }
  set start $net
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      set source [$net getName]
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match {sg13g2_*lgcp*} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match {sg13g2_buf*} $master] || [string match {sg13g2_inv*} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      set source [$driver getName]
      break
    }
  }
  set cache([$start getName]) $source
  return $source
}

proc ::hfbs_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc ::hfbs_test_clock_taps {} {
  set block [ord::get_db_block]
  set test_mode_out [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" u_core.u_io.test_mode_q*] \
    -filter "direction == output"]
  set muxes {u_core.u_clk.u_usb_clk_mux.u_mux u_core.u_clk.u_sata_clk_mux.u_mux}
  set pad u_pad_core_clk
  unset_case_analysis $test_mode_out
  set_case_analysis 1 $test_mode_out

  # Register arrivals by clock source, clock gates left out
  array unset ::hfbs_sources
  array set sums {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {![string match {sg13g2_*df*} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set time [::hfbs_arrival $pin]
    if {$time eq ""} {
      continue
    }
    set source [::hfbs_clock_source [$iterm getNet] ::hfbs_sources]
    if {![info exists sums($source)]} {
      set sums($source) {0.0 0}
    }
    lassign $sums($source) total count
    set sums($source) [list [expr {$total + $time}] [expr {$count + 1}]]
  }
  if {![info exists sums($pad)]} {
    utl::error FLW 955 "test_hold.tcl: no register is clocked from $pad"
  }
  lassign $sums($pad) total count
  set core_mean [expr {$total / $count}]

  # Core tree nets above the muxes, with their polarity
  set pad_net [[[$block findInst $pad] findITerm p2c] getNet]
  set candidates {}
  set queue [list [list $pad_net $pad/p2c 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net driver_pin inverted
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {!$inverted} {
      lappend candidates [list $net $driver_pin [llength $loads]]
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set is_buffer [string match {sg13g2_buf*} $master]
      set is_inverter [string match {sg13g2_inv*} $master]
      if {$is_buffer || $is_inverter} {
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
          set output [$inst findITerm Y]
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] "[$inst getName]/[[$output getMTerm] getName]" \
            [expr {$inverted ^ $is_inverter}]]
        }
      }
    }
  }

  foreach mux $muxes {
    set inst [$block findInst $mux]
    if {$inst eq "NULL"} {
      utl::error FLW 956 "test_hold.tcl: test clock mux $mux is missing"
    }
    if {![info exists sums($mux)]} {
      utl::error FLW 957 "test_hold.tcl: no register is clocked through $mux"
    }
    lassign $sums($mux) total count
    set tap [::hfbs_arrival [sta::find_pin $mux/A1]]
    set below [expr {$total / $count - $tap}]
    set target [expr {$core_mean - $below}]
    lassign [$inst getLocation] mux_x mux_y

    # Arrivals are in ns. The wire to the mux is estimated at 0.25 ns a
    # millimetre at slow.
    set best ""
    set best_error 0.0
    set best_time 0.0
    foreach candidate $candidates {
      lassign $candidate net driver_pin loads
      set current [expr {[$net getName] eq [[[$inst findITerm A1] getNet] getName]}]
      if {$loads >= 8 && !$current} {
        continue
      }
      set time [::hfbs_arrival [sta::find_pin $driver_pin]]
      if {$time eq ""} {
        continue
      }
      set driver [$block findInst [lindex [split $driver_pin /] 0]]
      lassign [$driver getLocation] x y
      set distance [expr {(abs($x - $mux_x) + abs($y - $mux_y)) / [ord::microns_to_dbu 1000.0]}]
      set estimate [expr {$time + 0.25 * $distance}]
      set error [expr {abs($estimate - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
        set best_time $estimate
      }
    }
    if {$best eq ""} {
      utl::error FLW 958 "test_hold.tcl: no core tree net to tap for $mux"
    }
    set a1 [$inst findITerm A1]
    set old [[$a1 getNet] getName]
    $a1 disconnect
    $a1 connect $best
    utl::info FLW 954 [format "test_hold.tcl: %s A1 from %s (%.3f ns) to %s (%.3f ns estimated), core mean %.3f ns, %.3f ns below the mux" \
      $mux $old $tap [$best getName] $best_time $core_mean $below]
  }

  unset_case_analysis $test_mode_out
  set_case_analysis 0 $test_mode_out
}
