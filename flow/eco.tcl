# ============================================================================
# eco.tcl
# Slew, clock pin, setup and hold repair on the routed chip
# ============================================================================

# Run through the flow's make 'run' target in the variant that receives the
# result. ECO_ODB and ECO_SDC name the routed database before fill
# (5_2_route.odb) and its constraints. The routed result is written as
# 5_2_route_first.odb of this variant for the flow's antenna rounds, and with
# ECO_FINISH set the rounds' result goes on to 6_1_fill.odb, so that the
# flow's final report and GDS steps can follow.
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
set ::eco_script [file normalize [info script]]

proc ::hfbs_eco_minutes {} {
  return [format "%.1f min" [expr {([clock seconds] - $::eco_start) / 60.0}]]
}

# ---------------------------------------------------------------- extraction
# The kit's OpenRCX rules with the cut resistances that sign-off uses. The
# slow and fast corners take the nominal extraction with capacitance scaled
# by 1.12 and 0.88, as sign-off's own parasitics do (runs/layer-rc.rst).
#
# Extraction orders every wire of the database again, and the detailed
# router then stopped on the reordered wires (DRT-1010, non-orthogonal
# wires on hundreds of nets that the stage had not touched). It therefore
# runs in a session of its own on a written database, which writes the
# SPEF files that this session reads. That session is this script again,
# with ECO_EXTRACT_TAG set.
if {[info exists ::env(ECO_EXTRACT_TAG)]} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  set tag $::env(ECO_EXTRACT_TAG)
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
  }
  exit
}

proc ::hfbs_eco_extract {tag odb} {
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set ::env(ECO_EXTRACT_TAG) $tag
  set source_odb $::env(ECO_ODB)
  set ::env(ECO_ODB) $odb
  exec $openroad -no_init -exit -threads 1 $::eco_script >@ stdout 2>@ stderr
  set ::env(ECO_ODB) $source_odb
  unset ::env(ECO_EXTRACT_TAG)
  foreach corner {slow fast} {
    set spef [file join $::env(RESULTS_DIR) 6_eco_${tag}_$corner.spef]
    if {![file exists $spef]} {
      utl::error FLW 976 "eco.tcl: the extraction session wrote no $spef"
    }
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

# ---------------------------------------------------------------- fill, save
# With ECO_FINISH set, this session reads the antenna rounds' result. It is
# written where the flow's fill stage reads it, and that stage's hook
# follows: the analog straps as routed wiring, then the split nets in order,
# found in a session of their own on that file.
if {[info exists ::env(ECO_FINISH)] && $::env(ECO_FINISH) == 1} {
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  source $::env(PRE_FILLCELL_TCL)
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  utl::info FLW 990 "eco.tcl: written ([::hfbs_eco_minutes])"

  ::hfbs_eco_extract after $::env(RESULTS_DIR)/6_1_fill.odb
  ::hfbs_eco_report after_route
  utl::info FLW 984 "eco.tcl: after_route: [::hfbs_eco_misses after] slew and capacitance misses besides the output pads"
  report_check_types -max_slew -max_capacitance -violators -digits 3
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
  exit
}

::hfbs_eco_extract before $::env(ECO_ODB)
::hfbs_eco_report before
set misses [::hfbs_eco_misses before]

# The tree builder can hang a group of registers on a leaf buffer hundreds
# of microns away, which the tree stage's estimate passes and the routed
# wire does not: on the layout of 00d67b3 five u_tag.hold_addr registers
# sat 800 um from their sg13g2_buf_16, with 1,353 um of wire and 226 ps of
# clock slew at typical against 150 ps. Register clock pins over the limit
# at slow get a buffer at their centre, on the same leaf net. The limit
# (0.17 ns at slow) stands for 150 ps at typical, since the pins over it
# read 1.22 times their typical slew.
set clock_slew 0.17
if {[info exists ::env(HFBS_ECO_CLOCK_SLEW)]} {
  set clock_slew $::env(HFBS_ECO_CLOCK_SLEW)
}
array set clock_groups {}
array set clock_net_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  lappend clock_net_pins([[$iterm getNet] getName]) $pin
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $clock_slew} continue
  lappend clock_groups([[$iterm getNet] getName]) $pin
}
set clock_misses 0
foreach name [array names clock_groups] {
  incr clock_misses [llength $clock_groups($name)]
}
utl::info FLW 977 "eco.tcl: $clock_misses register clock pins over $clock_slew ns"
report_check_types -max_slew -max_capacitance -violators -digits 3
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3

# With ECO_IF_MISSED set, a chip that meets timing is left as it is
if {[info exists ::env(ECO_IF_MISSED)] && $::env(ECO_IF_MISSED)
    && [worst_slack -max] >= 0 && [worst_slack -min] >= 0 && $misses == 0 && $clock_misses == 0} {
  utl::info FLW 986 "eco.tcl: no setup, hold, slew, capacitance or clock pin miss on the routed chip, nothing repaired"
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

# Every cell of the routed chip keeps its place. Only new and resized cells
# are legalized, so that the reroute stays small.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Pad and PHY analog nets are fixed by the pad ring and the straps
set fixed_nets {}
set fixed_pins {}
foreach pin [get_pins -quiet {u_pad_*/pad u_sata_phy/avdd* u_sata_phy/avss* u_sata_phy/refclk_* u_sata_phy/rext
                              u_sata_phy/rx_* u_sata_phy/tx_* u_usb_macro/avdd* u_usb_macro/avss* u_usb_macro/dm
                              u_usb_macro/dp u_usb_macro/rext u_usb_macro/ssrx_* u_usb_macro/sstx_* u_usb_macro/vbus
                              u_usb_macro/xi u_usb_macro/xo}] {
  set net [get_nets -quiet -of_objects $pin]
  lappend fixed_pins [get_full_name $pin]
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
# The repair sizes the nets that it creates or splits by the wire load
# model, since the session holds extracted parasitics and no estimate. On
# the verdict layout it left a size-1 wire buffer before an SRAM input at
# 2.506 ns and its own fanout buffers over the capacitance limit
# (runs/eco-verdict.rst), so it runs only with HFBS_ECO_REPAIR_DESIGN at 1.
if {[info exists ::env(HFBS_ECO_REPAIR_DESIGN)] && $::env(HFBS_ECO_REPAIR_DESIGN) == 1} {
  unset_case_analysis $test_mode_out
  repair_design -slew_margin $::env(HFBS_ECO_SLEW_MARGIN) -cap_margin $::env(HFBS_ECO_SLEW_MARGIN) -verbose
  set_case_analysis 0 $test_mode_out
  ::hfbs_eco_report after_repair_design
}

# A buffer set at the far end of a long wire has only its own small gate
# on that wire. On the layout of 00d67b3, 3 of the 4 nets that the stage's
# route left over the antenna ratio were SRAM-side buffer inputs. Each such
# buffer gets a diode beside it, which legalizes with it, so that no antenna
# round has to route again.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes_added 0
proc ::hfbs_eco_input_diode {load_pin} {
  set sink [sta::sta_to_db_pin $load_pin]
  set buffer ""
  foreach iterm [[$sink getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  set wire_net [[$buffer findITerm A] getNet]
  set diode [odb::dbInst_create $::block $::diode_master "eco_diode_$::diodes_added"]
  incr ::diodes_added
  [$diode findITerm A] connect $wire_net
  $diode setLocation {*}[$buffer getLocation]
  $diode setPlacementStatus PLACED
}

# An SRAM input at the end of a long wire keeps its slew miss, since the
# repair estimates the wire from the pins' places. Each such pin, on either
# port of a two-port SRAM, gets a buffer of its own just outside the macro's
# edge. Clock pins are left to the tree.
set report [file join $::env(REPORTS_DIR) 6_eco_slew.rpt]
report_check_types -max_slew -violators -digits 3 > $report
set stream [open $report r]
set sram_pins {}
while {[gets $stream line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 5 && [lindex $fields 4] eq "(VIOLATED)" && [regexp {^u_core\..*u_macro/[AB]_} [lindex $fields 0]]
      && ![regexp {/[AB]_(BIST_)?CLK$} [lindex $fields 0]]} {
    lappend sram_pins [lindex $fields 0]
  }
}
close $stream

# The stage's extraction and sign-off's differ by a few picoseconds, and
# u_rxq B_ADDR[1] read 0.5956 ns at sign-off against the SRAMs' limit of
# 0.5952 ns at slow. Pins within 15 ps of that limit are buffered too.
set sram_slew_floor 0.580
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![string match u_core.*u_macro [$macro getName]]} continue
  foreach iterm [$macro getITerms] {
    set pin_name [string map {\\ {}} "[$macro getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] || ![regexp {/[AB]_} $pin_name]
        || [regexp {/[AB]_(BIST_)?CLK$} $pin_name]} continue
    set slew [get_property [get_pins $pin_name] slew_max]
    if {[string is double -strict $slew] && $slew > $sram_slew_floor} {
      lappend sram_pins $pin_name
    }
  }
}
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
  ::hfbs_eco_input_diode $pin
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

# ---------------------------------------------------------------- PHY outputs over long wires
# A PHY output has a capacitance limit of 300 fF, which the flow's repair
# does not buffer against on the routed wire. On the layout of 51cc54b
# din_ready of the USB PHY drove two gates 755 um from its pin over
# 1,230 um of wire, 303.9 fF at slow after the stage's route. Each PHY
# output with a load over 700 um from its pin gets a buffer just outside
# the macro's edge at the pin, which drives the wire instead. Clock outputs
# are left to the tree. The buffer's input gets its diode with the gates
# below.
set phy_reach [expr {700 * [$block getDbUnitsPerMicron]}]
foreach phy [$block getInsts] {
  if {[[$phy getMaster] getName] ni {usb_phy_ctrl sata_phy}} continue
  foreach iterm [$phy getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$net getSigType] in {POWER GROUND CLOCK}
        || [[$iterm getMTerm] getSigType] eq "CLOCK"
        || "[$phy getName]/[[$iterm getMTerm] getName]" in $fixed_pins} continue
    lassign [$iterm getAvgXY] found x y
    set reach 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [$load getAvgXY] found load_x load_y
      set reach [tcl::mathfunc::max $reach [expr {abs($load_x - $x) + abs($load_y - $y)}]]
    }
    if {$reach <= $phy_reach} continue
    set pin_name "[$phy getName]/[[$iterm getMTerm] getName]"
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == input"]
    set macro [$phy getBBox]
    set offset 3000
    set gaps [list [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}] [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set y [expr {[$macro yMin] - $offset}] }
      1 { set y [expr {[$macro yMax] + $offset}] }
      2 { set x [expr {[$macro xMin] - $offset}] }
      3 { set x [expr {[$macro xMax] + $offset}] }
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_phy_buffer -net_name eco_phy_net
    utl::info FLW 904 "eco.tcl: buffer at PHY output $pin_name for [llength $loads] loads up to [ord::dbu_to_microns $reach] um away"
  }
}

# ---------------------------------------------------------------- PHY output gates
# The PHY abstracts have no drivers in the merged GDS, so each gate on a
# PHY output takes all the net's metal into its antenna ratio. The flow's
# diodes left out the PHY clock outputs, and on the layout of 51cc54b the
# gate antenna check of the filled GDS found the A0 gates of both clock
# muxes over the ratio (483.8 and 268.7 on Metal5). Each gate on a PHY
# output, clock outputs included, without a diode of its net within 10 um
# gets one at its place, which legalizes beside it.
set gate_diodes 0
set gate_reach 10000
foreach phy [$block getInsts] {
  if {[[$phy getMaster] getName] ni {usb_phy_ctrl sata_phy}} continue
  foreach iterm [$phy getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$net getSigType] in {POWER GROUND}
        || "[$phy getName]/[[$iterm getMTerm] getName]" in $fixed_pins} continue
    set diode_places {}
    foreach other [$net getITerms] {
      if {[[$other getInst] getMaster] eq $diode_master} {
        lappend diode_places [[$other getInst] getLocation]
      }
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load getIoType] ne "INPUT" || [[$load_inst getMaster] isBlock] || [$load_inst getMaster] eq $diode_master} continue
      lassign [$load_inst getLocation] x y
      set near 0
      foreach place $diode_places {
        lassign $place dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $gate_reach} { set near 1 }
      }
      if {$near} continue
      set diode [odb::dbInst_create $block $diode_master "eco_gate_diode_$gate_diodes"]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr gate_diodes
      utl::info FLW 902 "eco.tcl: diode at [$load_inst getName]/[[$load getMTerm] getName] on PHY output [[$iterm getMTerm] getName] of [$phy getName]"
    }
  }
}
utl::info FLW 903 "eco.tcl: $gate_diodes diodes at gates on PHY outputs"

# ---------------------------------------------------------------- clock pins
# The pins of one leaf net can lie in clusters hundreds of microns apart:
# one buffer at the centre of two clusters 400 um apart took three pins
# from 162 to 199 ps at typical on the layout of 00d67b3. Each cluster of
# pins within 60 um therefore gets a buffer of its own.
# Every register pin of a leaf net with a miss is clustered, not only the
# pins over the limit. On the layout of 51cc54b four u_tag.hold_lba pins,
# under the limit before the stage, were left on their changed leaf nets
# and read up to 183.55 ps at typical after it.
set cluster_reach [expr {60 * [$block getDbUnitsPerMicron]}]
foreach name [lsort [array names clock_groups]] {
  set pins $clock_net_pins($name)
  while {[llength $pins] > 0} {
    set pins [lassign $pins first]
    lassign [[sta::sta_to_db_pin $first] getAvgXY] found x0 y0
    set cluster [list $first]
    set rest {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {abs($x - $x0) + abs($y - $y0) <= $cluster_reach} {
        lappend cluster $pin
      } else {
        lappend rest $pin
      }
    }
    set pins $rest
    set sum_x 0
    set sum_y 0
    foreach pin $cluster {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $cluster]
    set x [ord::dbu_to_microns [expr {round($sum_x / $count)}]]
    set y [ord::dbu_to_microns [expr {round($sum_y / $count)}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $cluster -location [list $x $y] \
      -buffer_name eco_clock_buffer -net_name eco_clock_net
    ::hfbs_eco_input_diode $first
    utl::info FLW 978 "eco.tcl: clock buffer at ($x, $y) for $count register pins of $name"
  }
}
::hfbs_eco_report after_clock_pins

# The verdict layout's ECO read +0.045 ns on its estimate and -0.055 ns
# once routed, so the margin covers that gap twice over.
set setup_margin 0.2
if {[info exists ::env(HFBS_ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(HFBS_ECO_SETUP_MARGIN)
}

# ---------------------------------------------------------------- weak drivers
# Some gates come in one size only (sg13g2_nand3b_1, nand3_1, nand4_1), and
# the setup repair neither sizes them nor buffered their nets on the routed
# chip. On the layout of 00d67b3 the worst setup paths ran through a
# sg13g2_nand3b_1 into 571 um of wire (145 fF, 1.97 ns of slew and 1.69 ns
# of delay at slow). Each driver on a path within the setup margin whose
# output slew is over 1 ns at slow gets a buffer beside it for all its loads.
set weak_slew 1.0
set weak_pins {}
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                    -slack_max [expr {$setup_margin * 1e-9}]] {
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver] || [$pin is_top_level_port]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $weak_slew} continue
    if {[lsearch -exact $fixed_nets [get_nets -of_objects $pin]] >= 0} continue
    lappend weak_pins [get_full_name $pin]
  }
}

# The paths are read in full before the first buffer changes the netlist
foreach name [lsort -unique $weak_pins] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set slew [get_property $pin slew_max]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set loads [get_pins -of_objects $net -filter "direction == input"]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_weak_buffer -net_name eco_weak_net
  utl::info FLW 974 "eco.tcl: buffer beside $name ([get_property [get_cells -of_objects $pin] ref_name], [format %.3f $slew] ns) for [llength $loads] loads"
}

# These buffers sit at the driver, so their far loads take the new net's
# whole route into their antenna ratio. On the layout of 51cc54b one such
# net went over the router's ratio, and its antenna round took 56 minutes.
# Each load over 100 um from its buffer, with no diode of the net within
# 10 um, gets a diode at its place.
set far_reach [expr {100 * [$block getDbUnitsPerMicron]}]
set far_diodes 0
foreach net [$block getNets] {
  if {![string match eco_weak_net* [$net getName]]} continue
  set driver ""
  set diode_places {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {[[$iterm getInst] getMaster] eq $diode_master} { lappend diode_places [[$iterm getInst] getLocation] }
  }
  if {$driver eq ""} continue
  lassign [$driver getLocation] bx by
  foreach load [$net getITerms] {
    set load_inst [$load getInst]
    if {![$load isInputSignal] || [[$load_inst getMaster] isBlock] || [$load_inst getMaster] eq $diode_master} continue
    lassign [$load_inst getLocation] x y
    if {abs($x - $bx) + abs($y - $by) <= $far_reach} continue
    set near 0
    foreach place $diode_places {
      lassign $place dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $gate_reach} { set near 1 }
    }
    if {$near} continue
    set diode [odb::dbInst_create $block $diode_master "eco_far_diode_$far_diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diode_places [list $x $y]
    incr far_diodes
  }
}
utl::info FLW 905 "eco.tcl: $far_diodes diodes at far loads of the weak-driver buffers"
::hfbs_eco_report after_weak_drivers

# ---------------------------------------------------------------- setup
# Setup reads worse on the routed chip than on the final global routes where
# the router detours round crowded Metal2 and Metal3: the verdict run of
# 331d2f1 had +0.034 ns on its global routes and -0.332 ns on its own
# extraction, equal to sign-off's, in the scoreboard's grant logic, on a path
# of small drivers with long loads (runs/verdict.rst). Sizing and buffering
# repair it to a margin of its own; buffers of the routed chip stay, since
# removing them would route many kept nets again, and no gate is cloned.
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
# buffer. A buffer at a PHY output stays for the legalizer, which keeps it
# near the pin, since its loads lie hundreds of microns away.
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
  if {[::hfbs_eco_on_row $x $y] || [string match eco_phy_buffer* [$inst getName]]} continue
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

# Decap goes back into the gaps left round the moved cells before the
# route, as the flow places it before its own, and the plain fillers that
# close the remainders come out until the fill step.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set refilled 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    odb::dbInst_destroy $inst
  } elseif {[string match sg13g2_decap_* $master] && ![info exists before([$inst getName])]} {
    incr refilled
  }
}
global_connect
utl::info FLW 975 "eco.tcl: $refilled decap cells placed in the gaps round the moved cells"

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

# ---------------------------------------------------------------- route
# The detailed router takes the routed database as the flow's antenna
# rounds do: it keeps every stored wire and routes the nets without one.
# The stage starts from the routed database before fill (5_2_route.odb),
# since on the final database the router misread thousands of stored wires
# (DRT-1010) and did not converge.
set route_args [list -output_drc [file join $::env(REPORTS_DIR) 6_eco_drc.rpt] -verbose 1]
foreach {var flag} {
  dbProcessNode                -db_process_node
  OR_SEED                      -or_seed
  OR_K                         -or_k
  VIA_IN_PIN_MIN_LAYER         -via_in_pin_bottom_layer
  VIA_IN_PIN_MAX_LAYER         -via_in_pin_top_layer
  DETAILED_ROUTE_END_ITERATION -droute_end_iter
} {
  if {[info exists ::env($var)] && $::env($var) ne ""} {
    lappend route_args $flag $::env($var)
  }
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 983 "eco.tcl: the design has unrouted nets after the route"
}
utl::info FLW 988 "eco.tcl: [llength $touched] nets routed again ([::hfbs_eco_minutes])"

# New nets are short, beside the pins that they serve, so no antenna round
# follows; the sign-off antenna check judges them.
set antenna_report [file join $::env(REPORTS_DIR) 6_eco_antennas.log]
set antenna_nets [check_antennas -report_file $antenna_report]
if {$antenna_nets} {
  utl::warn FLW 979 "eco.tcl: $antenna_nets antenna violations after the route; see $antenna_report"
}

# ---------------------------------------------------------------- save
# The flow's antenna rounds (antenna_rounds.tcl) follow in a run of their
# own on this database: the router reroutes any net near the changes, and on
# the layout of 00d67b3 it left the untouched core clock root net over the
# ratio besides the new nets. The stage then runs again with ECO_FINISH set
# on the rounds' result.
write_db $::env(RESULTS_DIR)/5_2_route_first.odb
utl::info FLW 990 "eco.tcl: routed database written ([::hfbs_eco_minutes])"
