# ============================================================================
# eco.tcl
# Slew, setup, hold and antenna repair on the routed chip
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
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::eco_start [clock seconds]

proc ::hfbs_eco_minutes {} {
  return [format "%.1f min" [expr {([clock seconds] - $::eco_start) / 60.0}]]
}

# ---------------------------------------------------------------- extraction
# The kit's OpenRCX rules with the cut resistances that sign-off uses. The
# slow and fast corners take the nominal extraction with capacitance scaled
# by 1.12 and 0.88, as sign-off's own parasitics do (runs/layer-rc.rst).
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal

proc ::hfbs_eco_extract {tag} {
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  set nominal [file join $::env(RESULTS_DIR) 6_eco_${tag}_nominal.spef]
  write_spef $nominal
  set source [open $nominal r]
  set text [read $source]
  close $source
  set units [regexp -all -line {^\*C_UNIT\s+\S+\s+\S+$} $text]
  if {$units != 1} {
    utl::error FLW 991 "eco.tcl: $nominal has $units C_UNIT lines"
  }
  regexp -line -indices {^\*C_UNIT\s+\S+\s+\S+$} $text span
  regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)$} $text -> value unit
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [file join $::env(RESULTS_DIR) 6_eco_${tag}_$corner.spef]
    set target [open $spef w]
    puts -nonewline $target [string replace $text {*}$span "*C_UNIT [expr {$value * $scale}] $unit"]
    close $target
    read_spef -corner $corner $spef
  }
}

proc ::hfbs_eco_report {tag} {
  utl::info FLW 992 [format "eco.tcl: %s: worst setup %.3f ns, worst hold %.3f ns, %d slew and %d capacitance misses (%s)" $tag \
    [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [::hfbs_eco_minutes]]
}

# The output pads' outside pins carry the 10 pF board load, which is judged
# against their tables at sign-off ([[timing.macro_pin]]), so they are no
# miss of the layout.
proc ::hfbs_eco_misses {tag} {
  set report [file join $::env(REPORTS_DIR) 6_eco_${tag}_limits.rpt]
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  set stream [open $report r]
  set misses 0
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields end] eq "(VIOLATED)" && ![string match u_pad_*/pad [lindex $fields 0]]} {
      incr misses
    }
  }
  close $stream
  return $misses
}

::hfbs_eco_extract before
::hfbs_eco_report before
set misses [::hfbs_eco_misses before]
report_check_types -max_slew -max_capacitance -violators -digits 3
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3

# With ECO_IF_MISSED set, a chip that meets timing is left as it is
if {[info exists ::env(ECO_IF_MISSED)] && $::env(ECO_IF_MISSED)
    && [worst_slack -max] >= 0 && [worst_slack -min] >= 0 && $misses == 0} {
  utl::info FLW 986 "eco.tcl: no setup, hold, slew or capacitance miss on the routed chip, nothing repaired"
  set stamp [open [file join $::env(RESULTS_DIR) 6_eco_clean] w]
  close $stamp
  exit
}
utl::info FLW 985 "eco.tcl: $misses slew and capacitance misses besides the output pads"

# ---------------------------------------------------------------- state before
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

# The routed database already holds the fillers. Only the plain fillers come
# out: the decap cells stay where they were before routing, since decap
# placed next to routed pins breaks Metal1 spacing.
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Every cell of the routed chip keeps its place. Only new and resized cells
# are legalized, so that the reroute stays small.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Pad and PHY analog nets are fixed by the pad ring and the straps
set fixed_nets {}
foreach pin [get_pins -quiet {u_pad_*/pad u_sata_phy/avdd* u_sata_phy/avss* u_sata_phy/refclk_* u_sata_phy/rext
                              u_sata_phy/rx_* u_sata_phy/tx_* u_usb_macro/avdd* u_usb_macro/avss* u_usb_macro/dm
                              u_usb_macro/dp u_usb_macro/rext u_usb_macro/ssrx_* u_usb_macro/sstx_* u_usb_macro/vbus
                              u_usb_macro/xi u_usb_macro/xo}] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} { lappend fixed_nets $net }
}
set_dont_touch $fixed_nets
utl::info FLW 993 "eco.tcl: [llength $fixed_nets] pad and analog nets kept"

# The global router takes the flow's layers and capacities, which a session
# started from a database does not hold.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ---------------------------------------------------------------- slew
# The test_mode register's output is held at 0 by case analysis in the
# implementation constraints, so the flow's repair saw no slew on it and
# left one small flop driving the clock and reset muxes across the core.
# Its case analysis is lifted for the repair only.
set test_mode_out [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" u_core.u_io.test_mode_q*] \
  -filter "direction == output"]
unset_case_analysis $test_mode_out
repair_design -slew_margin $::env(HFBS_ECO_SLEW_MARGIN) -cap_margin $::env(HFBS_ECO_SLEW_MARGIN) -verbose
set_case_analysis 0 $test_mode_out
::hfbs_eco_report after_repair_design

# An SRAM input at the end of a long wire keeps its slew miss, since the
# repair estimates the wire from the pins' places. Each such pin gets a
# buffer of its own just outside the macro's edge.
set report [file join $::env(REPORTS_DIR) 6_eco_slew.rpt]
report_check_types -max_slew -violators -digits 3 > $report
set stream [open $report r]
set sram_pins {}
while {[gets $stream line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 5 && [lindex $fields 4] eq "(VIOLATED)" && [string match u_core.*u_macro/A_* [lindex $fields 0]]
      && ![string match */A_CLK [lindex $fields 0]]} {
    lappend sram_pins [lindex $fields 0]
  }
}
close $stream
foreach pin_name [lsort -unique $sram_pins] {
  set pin [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set macro [[$iterm getInst] getBBox]
  set offset 3000
  set gaps [list [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}] [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set y [expr {[$macro yMin] - $offset}] }
    1 { set y [expr {[$macro yMax] + $offset}] }
    2 { set x [expr {[$macro xMin] - $offset}] }
    3 { set x [expr {[$macro xMax] + $offset}] }
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_sram_buffer -net_name eco_sram_net
  utl::info FLW 997 "eco.tcl: buffer beside $pin_name"
}

# The transmit queue's SRAM clock pin has its own slew limit of 0.38 ns,
# tighter than the tree's, and the tree builder does not read macro pin
# limits. Its leaf buffer is resized one step.
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
foreach pin_name {u_core.u_txq.g_sram_512.u_sram.u_macro/A_CLK} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set step [lsearch $sizes $master]
  if {$step < 0 || $step == [llength $sizes] - 1} {
    utl::warn FLW 994 "eco.tcl: the driver of $pin_name is $master, which is not resized"
    continue
  }
  replace_cell $cell [lindex $sizes [expr {$step + 1}]]
  utl::info FLW 995 "eco.tcl: [get_full_name $cell] resized from $master to [lindex $sizes [expr {$step + 1}]] for $pin_name"
}

# ---------------------------------------------------------------- setup
# Setup reads worse on the routed chip than on the final global routes where
# the router detours round crowded Metal2 and Metal3: the verdict run of
# 331d2f1 had +0.034 ns on its global routes and -0.332 ns on its own
# extraction, equal to sign-off's, in the scoreboard's grant logic, on a path
# of small drivers with long loads (runs/verdict.rst). Sizing and buffering
# repair it to a margin of its own; buffers of the routed chip stay, since
# removing them would route many kept nets again, and no gate is cloned.
set setup_margin 0.1
if {[info exists ::env(HFBS_ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(HFBS_ECO_SETUP_MARGIN)
}
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning -verbose
::hfbs_eco_report after_repair_setup

# ---------------------------------------------------------------- hold
repair_timing -hold -hold_margin $::env(HFBS_ECO_HOLD_MARGIN) -skip_buffer_removal -verbose
::hfbs_eco_report after_repair_hold

# In shift the scan inputs are timed from core_clk with 2.0 ns of minimum
# input delay (the shift mode's constraints), while the flow's constraints
# remove their hold checks. The verdict run of 331d2f1 missed hold by
# 0.077 ns at slow in shift from scan_in[3] (runs/verdict.rst). For this
# repair the scan inputs take the shift mode's minimum input delay and their
# hold checks back; the flow's constraints are restored after it.
set scan_inputs [get_ports {scan_in[*]}]
unset_path_exceptions -hold -from $scan_inputs
set_input_delay -clock core_clk -min 2.0 $scan_inputs
report_checks -path_delay min -from $scan_inputs -group_path_count 4 -endpoint_path_count 1 -format end -digits 3
repair_timing -hold -hold_margin $::env(HFBS_ECO_HOLD_MARGIN) -skip_buffer_removal -verbose
report_checks -path_delay min -from $scan_inputs -group_path_count 4 -endpoint_path_count 1 -format end -digits 3
::hfbs_eco_report after_repair_scan_hold
unset_input_delay -clock core_clk -min $scan_inputs
set_false_path -hold -from $scan_inputs
report_check_types -max_slew -violators -digits 3

# ---------------------------------------------------------------- legalize
# Only new and resized cells move. A cell that only had a pin moved to
# another net stays locked, since moving it would take every wire on its
# other pins with it.
set added {}
set resized {}
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend added $inst
  } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {$before($name) ne [::hfbs_eco_state $inst]} {
    lappend rewired $inst
  }
}
set movable [concat $added $resized]

# A new cell that the repair set off the rows, as a hold buffer between an
# input pad and its register may be, is moved onto the place of a cell that
# it drives, so that the decap around it makes room on a row. The first run
# with the scan input repair stopped in legalization (DPL-0036) on such a
# buffer.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc ::hfbs_eco_on_row {x y} {
  foreach box $::row_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}
set moved_on 0
foreach inst $added {
  lassign [$inst getLocation] x y
  if {[::hfbs_eco_on_row $x $y]} continue
  set target ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {$sink eq $iterm || ![$sink isInputSignal]} continue
      lassign [[$sink getInst] getLocation] sx sy
      if {[::hfbs_eco_on_row $sx $sy]} {
        set target [list $sx $sy]
        break
      }
    }
    if {$target ne ""} break
  }
  if {$target eq ""} {
    utl::warn FLW 981 "eco.tcl: [$inst getName] lies off the rows and drives no cell on a row"
    continue
  }
  $inst setLocation {*}$target
  incr moved_on
}
utl::info FLW 980 "eco.tcl: $moved_on new cells moved from off the rows onto a cell that they drive"

foreach inst $movable {
  $inst setPlacementStatus PLACED
}
utl::info FLW 987 "eco.tcl: [llength $added] cells added, [llength $resized] resized, [llength $rewired] with a pin on another net"

# Decap fills every free site of the routed chip, so the decap cells within
# a few rows of each new or resized cell make room for it. They carry only
# the rails, so no signal wire changes.
set bin 20000
array set decaps {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend decaps([expr {$x / $bin}],[expr {$y / $bin}]) $inst
}
set reach_x 12000
set reach_y 8000
set removed 0
foreach inst $movable {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach_x}]
  set x1 [expr {[$box xMax] + $reach_x}]
  set y0 [expr {[$box yMin] - $reach_y}]
  set y1 [expr {[$box yMax] + $reach_y}]
  for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin} {incr j} {
      if {![info exists decaps($i,$j)]} continue
      set kept {}
      foreach decap $decaps($i,$j) {
        set area [$decap getBBox]
        if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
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
utl::info FLW 996 "eco.tcl: $removed decap cells removed around [llength $movable] new or resized cells"

# The cells are unlocked from the block, not from a list: the list would
# still hold the decap cells removed above.
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ---------------------------------------------------------------- nets to route
# Every net of a new, resized or moved cell is routed again, and of a cell
# that only had pins moved to other nets, the old and new nets of those pins.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [::hfbs_eco_state $inst]
  if {[info exists before($name)] && $before($name) eq $now} continue
  set whole [expr {![info exists before($name)] || [lrange $before($name) 0 3] ne [lrange $now 0 3]}]
  set index 4
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$whole} {
      if {$net != "NULL" && ![$net isSpecial]} { lappend touched $net }
    } elseif {[lindex $before($name) $index] ne [lindex $now $index]} {
      if {$net != "NULL" && ![$net isSpecial]} { lappend touched $net }
      set old [$block findNet [lindex $before($name) $index]]
      if {$old != "NULL" && ![$old isSpecial]} { lappend touched $old }
    }
    incr index
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental -allow_congestion

# A kept wire on Metal1 within a micron of a new or moved cell, or on Metal2
# over it, would meet its pins, so that net is routed again too.
proc ::hfbs_eco_near {insts} {
  global near bin
  array unset near
  array set near {}
  foreach inst $insts {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    for {set i [expr {($x0 - 1000) / $bin}]} {$i <= ($x1 + 1000) / $bin} {incr i} {
      for {set j [expr {($y0 - 1000) / $bin}]} {$j <= ($y1 + 1000) / $bin} {incr j} {
        lappend near($i,$j) [list $x0 $y0 $x1 $y1]
      }
    }
  }
}
::hfbs_eco_near $movable
proc ::hfbs_eco_blocks {layer x0 y0 x1 y1} {
  global near bin
  set reach [dict get {Metal1 1000 Metal2 0} $layer]
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![info exists near($i,$j)]} continue
      foreach box $near($i,$j) {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 - $reach && $x0 < $bx1 + $reach && $y1 > $by0 - $reach && $y0 < $by1 + $reach} {
          return 1
        }
      }
    }
  }
  return 0
}

# ---------------------------------------------------------------- route
# The detailed router reads every routed net back from its stored wire, and
# it misreads paths next to a point with an extension (DRT-1010). Reading
# the whole chip also costs it a full pass over every tile. Each kept net is
# therefore handed to it as a special net, its wire detached and its shapes
# given as special boxes, so that the router sees fixed shapes and routes
# only the nets without wires. The wires are attached again afterwards.
#
# Only the shapes within two bins (40 um) of the guides of the nets to route
# are given, which keeps the router's passes over the rest of the chip
# short. The new wires are then checked to stay within one bin of those
# guides, where every kept shape near them was seen.
proc ::hfbs_eco_bins {x0 y0 x1 y1 reach} {
  global bin
  set bins {}
  for {set i [expr {$x0 / $bin - $reach}]} {$i <= $x1 / $bin + $reach} {incr i} {
    for {set j [expr {$y0 / $bin - $reach}]} {$j <= $y1 / $bin + $reach} {incr j} {
      lappend bins $i,$j
    }
  }
  return $bins
}

proc ::hfbs_eco_route {tag} {
  global block
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]

  # Shapes of every kept net, and the nets whose wires meet a moved cell
  set kept {}
  set blocking 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set boxes {}
    set hit 0
    $path_iterator begin $wire
    while {!$hit && [$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          if {[[$via getBottomLayer] getName] eq "Metal1" && [::hfbs_eco_blocks Metal1 {*}$box]} {
            set hit 1
            break
          }
          lappend boxes [list via $via {*}[$shape getViaXY] $box]
        } else {
          set layer [$shape getTechLayer]
          if {[$layer getName] in {Metal1 Metal2} && [::hfbs_eco_blocks [$layer getName] {*}$box]} {
            set hit 1
            break
          }
          lappend boxes [list box $layer {*}$box $box]
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      incr blocking
      continue
    }
    lappend kept [list $net $boxes]
  }

  # Bins seen by the router and bins that its new wires may use
  array set seen {}
  array set inside {}
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    lappend open $net
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach key [::hfbs_eco_bins [$box xMin] [$box yMin] [$box xMax] [$box yMax] 2] { set seen($key) 1 }
      foreach key [::hfbs_eco_bins [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1] { set inside($key) 1 }
    }
  }

  # Boxes of type STRIPE keep their ends as drawn, where the router would
  # extend the ends of a plain special box by half its width. It refuses a
  # box that is odd in both directions (DRT-0102), so such a box loses a
  # nanometre. The router also reads the guides of special nets and stops on
  # them (DRT-0218), so they are taken off and put back with the wire.
  set held {}
  set given 0
  foreach item $kept {
    lassign $item net boxes
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
      set near 0
      foreach key [::hfbs_eco_bins {*}[lindex $box end] 0] {
        if {[info exists seen($key)]} {
          set near 1
          break
        }
      }
      if {!$near} continue
      incr given
      if {[lindex $box 0] eq "via"} {
        odb::dbSBox_create $swire [lindex $box 1] [lindex $box 2] [lindex $box 3] STRIPE
      } else {
        lassign $box kind layer x0 y0 x1 y1
        if {$x1 == $x0 || $y1 == $y0} continue
        if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} { incr x1 -1 }
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    set wire [$net getWire]
    odb::dbWire_detach $wire
    $net setSpecial
    lappend held [list $net $wire $swire $guides]
  }
  unset kept

  # The router's pin access for special nets keeps the access points read
  # from the database, which its own new access points then replace, and it
  # crashed writing them back (dbITerm::setAccessPoint, signal 11). Every
  # stored preferred access point is cleared, so that all are its own.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  utl::info FLW 988 "eco.tcl: $tag: [llength $open] nets routed, $blocking of them kept wires beside new or moved cells, [llength $held] nets held with $given of their shapes near the nets routed ([::hfbs_eco_minutes])"

  detailed_route -output_drc [file join $::env(REPORTS_DIR) 6_eco_${tag}_drc.rpt] -droute_end_iter 64 -verbose 1

  foreach item $held {
    lassign $item net wire swire guides
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
  }

  # A new wire outside the bins seen could meet a kept shape unseen
  set outside 0
  set unrouted 0
  foreach net $open {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        foreach key [::hfbs_eco_bins [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0] {
          if {![info exists inside($key)]} {
            incr outside
            break
          }
        }
      }
    }
  }
  utl::info FLW 989 "eco.tcl: $tag: [llength $held] nets given back their wires, $unrouted routed nets without a wire, $outside new shapes outside the bins seen ([::hfbs_eco_minutes])"
  if {$outside || $unrouted} {
    utl::error FLW 983 "eco.tcl: $tag: the route cannot be trusted"
  }
}
::hfbs_eco_route route

# Antenna repair: diodes join the nets that break the rule, new nets and
# nets left so by the flow's route alike, whose wires then go and are routed
# again. The repair sits inside an incremental global route, so that those
# nets get guides that reach the diodes: with the guides of the flow's global
# route the detailed router stopped on such a net (DRT-0218, net425, whose
# macro pin its old guides did not cover).
#
# The round is off unless HFBS_ECO_ANTENNA is 1. On the verdict layout it
# stopped twice in the detailed router (runs/eco-verdict.rst, tries 2 and
# 5), on net425, one of the two nets that the flow's route left over the
# ratio: 'DRT-0215 Pin u_core.g_buf[0].u_buf.u_macro/A_BM[28] not covered
# by guide', then 'DRT-0218 Guide is not connected to design', with and
# without the incremental global route. Without the round the antenna nets
# of the routed chip stay as they are, and the sign-off antenna check
# judges them.
set antenna_report [file join $::env(REPORTS_DIR) 6_eco_antennas.log]
set antenna_round [expr {[info exists ::env(HFBS_ECO_ANTENNA)] && $::env(HFBS_ECO_ANTENNA) == 1}]
if {[check_antennas -report_file $antenna_report] && !$antenna_round} {
  utl::warn FLW 979 "eco.tcl: antenna nets left as they are (HFBS_ECO_ANTENNA is not 1); see $antenna_report"
} elseif {$antenna_round && [check_antennas -report_file $antenna_report]} {
  foreach inst [$block getInsts] {
    set before([$inst getName]) [::hfbs_eco_state $inst]
  }
  global_route -start_incremental
  repair_antennas
  set diode_nets {}
  set diodes {}
  foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])]} continue
    lappend diodes $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} { lappend diode_nets $net }
    }
  }

  # Decap covers every free site, so the decap cells under and beside each
  # diode go, and only the diodes are legalized.
  set removed 0
  foreach diode $diodes {
    set box [$diode getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set y1 [expr {[$box yMax] + $reach_y}]
    foreach inst [$block getInsts] {
      if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
      set area [$inst getBBox]
      if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  utl::info FLW 982 "eco.tcl: [llength $diodes] diodes placed, $removed decap cells removed beside them"

  foreach net [lsort -unique $diode_nets] {
    set wire [$net getWire]
    if {$wire != "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -allow_congestion
  utl::info FLW 999 "eco.tcl: [llength [lsort -unique $diode_nets]] nets with new diodes routed again"

  # Kept wires are now judged against the diodes alone, since the nets of
  # the first route lie beside the moved cells by design.
  ::hfbs_eco_near $diodes
  ::hfbs_eco_route antenna
  check_antennas -report_file $antenna_report
}

# ---------------------------------------------------------------- timing after
::hfbs_eco_extract after
::hfbs_eco_report after_route
utl::info FLW 984 "eco.tcl: after_route: [::hfbs_eco_misses after] slew and capacitance misses besides the output pads"
report_check_types -max_slew -max_capacitance -violators -digits 3
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3

# ---------------------------------------------------------------- fill, save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 990 "eco.tcl: written ([::hfbs_eco_minutes])"
