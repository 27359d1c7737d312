# ============================================================================
# after_global_place.tcl
# Pad registers, scan stitching and spare groups
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

proc ::hfbs_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::hfbs_is_flop {inst} {
  return [string match {sg13g2_*df*} [[$inst getMaster] getName]]
}

# ============================================================================
# Pad registers
# ============================================================================

# Each slow pad's register is moved to the core edge straight in front of its
# pad, 8 um inside the core, so that the pad wire stays short. Detailed
# placement legalizes it there.
set inset [ord::microns_to_dbu 8.0]
set moved 0
foreach pad [$block getInsts] {
  set master [[$pad getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set flops {}
  foreach iterm [$pad getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ne "p2c" && $name ne "c2p"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $pad && [::hfbs_is_flop $inst]} {
        lappend flops $inst
      }
    }
  }
  if {[llength $flops] == 0 || [llength $flops] > 2} {
    continue
  }
  lassign [::hfbs_centre $pad] x y
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach flop $flops {
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 960 "after_global_place.tcl: $moved pad registers moved beside their pads"

# ============================================================================
# SRAM read registers
# ============================================================================

# An SRAM's read data leaves its pin 6.4 to 6.7 ns after the clock at the
# slow corner, which leaves about 1.2 ns of the 8.474 ns period for the wire
# to its register. In flow-full4 the placer left half of the read registers
# of g_buf[0] and g_buf[2] 300 um or more from their pins, and the read data
# of g_buf[4] missed setup by 1.47 ns at global route (runs/flow-full4.rst).
# A register whose D an SRAM data output reaches, alone or through the
# placer's buffers, is moved in front of its pin, 10 um out from the macro's
# edge, and any such buffer with it. Detailed placement legalizes them there.
proc ::hfbs_read_chain {net} {
  # Flops and buffers that a net reaches through buffers only; empty when
  # the net also reaches any other cell.
  set flops {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set next {}
    foreach n $queue {
      foreach iterm [$n getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "D" && [::hfbs_is_flop $load]} {
          lappend flops $load
        } elseif {[string match {sg13g2_buf*} $master]} {
          lappend buffers $load
          lappend next [[$load findITerm X] getNet]
        } else {
          return {}
        }
      }
    }
    set queue $next
  }
  return [list $flops $buffers]
}

set reach  [ord::microns_to_dbu 10.0]
set pulled 0
set read_pins 0
foreach sram [$block getInsts] {
  if {![string match {RM_IHPSG13_*} [[$sram getMaster] getName]]} continue
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if {![$iterm isOutputSignal] || ![string match {*_DOUT*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    incr read_pins
    lassign [::hfbs_read_chain $net] flops buffers
    if {[llength $flops] != 1} continue
    lassign [$iterm getAvgXY] found px py
    if {!$found} continue
    # The pin's edge is the nearest side of the macro's box.
    set gaps [list [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}] \
                   [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}]]
    set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $side {
      0 { set x [expr {[$box xMin] - $reach}]; set y $py }
      1 { set x [expr {[$box xMax] + $reach}]; set y $py }
      2 { set x $px; set y [expr {[$box yMin] - $reach}] }
      3 { set x $px; set y [expr {[$box yMax] + $reach}] }
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    foreach inst [concat $flops $buffers] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr pulled
  }
}
if {$read_pins == 0} {
  utl::error FLW 979 "after_global_place.tcl: no SRAM read data pins found"
}
utl::info FLW 979 "after_global_place.tcl: $pulled of $read_pins SRAM read data pins have their register moved in front of the pin"

# ============================================================================
# Scan chains
# ============================================================================

# The clock root of a flop: its clock net traced back through clock gates,
# buffers and inverters to the pad or the test clock mux that drives it.
# Roots are cached by clock net, because a clock net's terminals are many.
set ::hfbs_roots {}
proc ::hfbs_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set first [$net getName]
  if {[dict exists $::hfbs_roots $first]} {
    return [dict get $::hfbs_roots $first]
  }
  set root [::hfbs_trace_root $net]
  dict set ::hfbs_roots $first $root
  return $root
}

proc ::hfbs_trace_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match {sg13g2_*lgcp*} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match {sg13g2_buf*} $master] || [string match {sg13g2_inv*} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return [$net getName]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match {sg13g2_sdfrbp*} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] < $::env(SCAN_CHAINS)} {
  utl::error FLW 961 "after_global_place.tcl: only [llength $scan_flops] scan flops"
}

# Flops whose D a net reaches, through any buffers that placement added
proc ::hfbs_d_loads {net} {
  set found {}
  set queue [list $net]
  set depth 0
  while {[llength $queue] > 0 && $depth < 16} {
    set next_queue {}
    foreach net $queue {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "D" && [::hfbs_is_flop $load]} {
          lappend found $load
        } elseif {[string match {sg13g2_buf*} $master]} {
          lappend next_queue [[$load findITerm X] getNet]
        }
      }
    }
    set queue $next_queue
    incr depth
  }
  return $found
}

# A synchronizer's first stage (stage1 of sync_cell and reset_sync, or a
# register named *_meta) is stitched straight into its own second stage, so
# that it feeds nothing but that flop and never ends a chain.
set follower {}
set led {}
foreach inst $scan_flops {
  set name [$inst getName]
  if {![regexp {\.stage1\$|_meta\$} $name]} {
    continue
  }
  set next [::hfbs_d_loads [[$inst findITerm Q] getNet]]
  if {[llength $next] != 1} {
    utl::error FLW 962 "after_global_place.tcl: synchronizer stage $name feeds [llength $next] flops"
  }
  dict set follower $name [lindex $next 0]
  dict set led [[lindex $next 0] getName] 1
}

# Units of one flop, or a first stage and its second stage, sorted by clock
# root and then along a serpentine of 100 um bands.
set band [ord::microns_to_dbu 100.0]
set units {}
foreach inst $scan_flops {
  set name [$inst getName]
  if {[dict exists $led $name]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follower $name]} {
    lappend members [dict get $follower $name]
  }
  lassign [::hfbs_centre $inst] x y
  set row [expr {($y - [$core yMin]) / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend units [list [::hfbs_clock_root $inst] $row $key $members]
}
set units [lsort -integer -index 2 $units]
set units [lsort -integer -index 1 $units]
set units [lsort -index 0 $units]

set total [llength $scan_flops]
set chains $::env(SCAN_CHAINS)
set chain_members {}
set chain 0
set length 0
set remaining $total
set target [expr {int(round(double($remaining) / $chains))}]

# Each chain's target is what is left shared over the chains left, so that a
# two-flop unit that overshoots one target shortens the next and the chains
# stay within two flops of each other.
foreach unit $units {
  set members [lindex $unit 3]
  if {$length >= $target && $chain < $chains - 1} {
    set remaining [expr {$remaining - $length}]
    incr chain
    set length 0
    set target [expr {int(round(double($remaining) / ($chains - $chain)))}]
  }
  dict lappend chain_members $chain {*}$members
  incr length [llength $members]
}

# ---------------------------------------------------------------- chain pads
# Each chain takes the scan pad pair nearest to its flops: of every way to
# pair the four chains with the four pad pairs, the one with the least total
# distance from a chain's centroid to its scan output pad.
proc ::hfbs_permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [::hfbs_permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

set centroids {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set sum_x 0.0
  set sum_y 0.0
  set members [dict get $chain_members $chain]
  foreach inst $members {
    lassign [::hfbs_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centroids [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set pad_points {}
for {set pair 0} {$pair < $chains} {incr pair} {
  set pad [$block findInst u_pad_scan_out_$pair]
  if {$pad eq "NULL"} {
    utl::error FLW 969 "after_global_place.tcl: scan output pad $pair is missing"
  }
  lappend pad_points [::hfbs_centre $pad]
}
set pairs {}
set best_order {}
set best_total 0.0
for {set pair 0} {$pair < $chains} {incr pair} {
  lappend pairs $pair
}
foreach order [::hfbs_permutations $pairs] {
  set total 0.0
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [lindex $centroids $chain] cx cy
    lassign [lindex $pad_points [lindex $order $chain]] px py
    set total [expr {$total + hypot($cx - $px, $cy - $py)}]
  }
  if {$best_order eq "" || $total < $best_total} {
    set best_order $order
    set best_total $total
  }
}
set by_pad {}
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set by_pad [lindex $best_order $chain] [dict get $chain_members $chain]
}
set chain_members $by_pad

# ---------------------------------------------------------------- chain ends
# A scan output shows its chain's last flop in every mode, so each chain ends
# on a flop with a functional reset, which keeps the pad known after reset.
# The one nearest to the chain's scan output pad is moved to the end; flops
# of synchronizer pairs stay where they are.
proc ::hfbs_has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match {sg13g2_tie*} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Port registers are judged against the mean clock arrival of all registers
# in shift, and the PHY domains and the gated core registers are clocked
# later than the core register tree there. Both ends of a chain are
# therefore taken from the core register tree whenever the chain has one.
# The answer is cached by clock net: the core clock net has over 9,000
# terminals, and the chain ends are searched over every flop of a chain.
set ::hfbs_core_tree {}
proc ::hfbs_on_core_tree {inst} {
  if {[::hfbs_clock_root $inst] ne "u_pad_core_clk"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $::hfbs_core_tree $name]} {
    set on_tree 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match {sg13g2_*lgcp*} [[[$iterm getInst] getMaster] getName]]} {
        set on_tree 0
        break
      }
    }
    dict set ::hfbs_core_tree $name $on_tree
  }
  return [dict get $::hfbs_core_tree $name]
}

proc ::hfbs_nearest {members pad need_reset follower led} {
  lassign [::hfbs_centre $pad] pad_x pad_y
  foreach core_only {1 0} {
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $members]} {incr index} {
      set inst [lindex $members $index]
      set name [$inst getName]
      if {[dict exists $follower $name] || [dict exists $led $name]} {
        continue
      }
      if {($need_reset && ![::hfbs_has_reset $inst]) || ($core_only && ![::hfbs_on_core_tree $inst])} {
        continue
      }
      lassign [::hfbs_centre $inst] x y
      set distance [expr {hypot($x - $pad_x, $y - $pad_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best >= 0} {
      return [list $best [expr {$best_distance / [ord::microns_to_dbu 1.0]}]]
    }
  }
  return {-1 0}
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set pad [$block findInst u_pad_scan_out_$chain]
  if {$pad eq "NULL"} {
    utl::error FLW 966 "after_global_place.tcl: scan output pad of chain $chain is missing"
  }
  set members [dict get $chain_members $chain]
  lassign [::hfbs_nearest $members $pad 1 $follower $led] best distance
  if {$best < 0} {
    utl::error FLW 967 "after_global_place.tcl: chain $chain has no flop with a reset to end on"
  }
  set last [lindex $members $best]
  set members [concat [lreplace $members $best $best] [list $last]]
  utl::info FLW 968 [format "after_global_place.tcl: chain %d ends on %s, %.1f um from its pad" \
    $chain [$last getName] $distance]

  set pad [$block findInst u_pad_scan_in_$chain]
  if {$pad eq "NULL"} {
    utl::error FLW 963 "after_global_place.tcl: scan pads of chain $chain are missing"
  }
  lassign [::hfbs_nearest [lrange $members 0 end-1] $pad 0 $follower $led] best distance
  if {$best > 0} {
    set first [lindex $members $best]
    set members [concat [list $first] [lreplace $members $best $best]]
  }
  set first [lindex $members 0]
  dict set chain_members $chain $members
  utl::info FLW 959 [format "after_global_place.tcl: chain %d starts on %s%s" \
    $chain [$first getName] [expr {[::hfbs_on_core_tree $first] ? ", on the core register tree" : ""}]]
}

# ---------------------------------------------------------------- stitch
proc ::hfbs_output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in_pad  [$block findInst u_pad_scan_in_$chain]
  set scan_out_pad [$block findInst u_pad_scan_out_$chain]
  if {$scan_in_pad eq "NULL" || $scan_out_pad eq "NULL"} {
    utl::error FLW 963 "after_global_place.tcl: scan pads of chain $chain are missing"
  }
  set previous [[$scan_in_pad findITerm p2c] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_${chain}_core"]
    [$scan_in_pad findITerm p2c] connect $previous
  }
  set roots {}
  foreach inst [dict get $chain_members $chain] {
    [$inst findITerm SCD] connect $previous
    set previous [::hfbs_output_net $block $inst]
    dict set roots [::hfbs_clock_root $inst] 1
  }

  # The scan output stood tied low in the RTL until now.
  set c2p [$scan_out_pad findITerm c2p]
  set stand_in [$c2p getNet]
  $c2p disconnect
  $c2p connect $previous
  if {$stand_in ne "NULL"} {
    set drivers 0
    set loads 0
    foreach iterm [$stand_in getITerms] {
      if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$stand_in getITerms] {
        set tie [$iterm getInst]
        if {[string match {sg13g2_tie*} [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $stand_in
    }
  }
  utl::info FLW 964 "after_global_place.tcl: chain $chain: [llength [dict get $chain_members $chain]] flops, clock roots [join [dict keys $roots] {, }]"
}

# ============================================================================
# Spare groups
# ============================================================================

# A group of gates and a flop, all inputs tied low, stands on a square grid
# over the L-shaped core, skipping macros and the PHY quarter. Any flop still
# farther than the spare pitch from a spare flop gets a group of its own.
set spare_cells {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_dfrbp_1}
set pitch     [ord::microns_to_dbu $::env(SPARE_PITCH)]
set quarter_x [expr {[$core xMin] + [ord::microns_to_dbu $::env(PHY_QUARTER_X)]}]
set quarter_y [expr {[$core yMin] + [ord::microns_to_dbu $::env(PHY_QUARTER_Y)]}]
set clearance [ord::microns_to_dbu 10.0]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

proc ::hfbs_free_spot {x y quarter_x quarter_y macro_boxes} {
  if {$x >= $quarter_x && $y <= $quarter_y} {
    return 0
  }
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

proc ::hfbs_add_spare_group {block db index x y cells} {
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare_${index}_tie"]
  set low [odb::dbNet_create $block "spare_${index}_low"]
  [$tie findITerm L_LO] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set flop ""
  foreach cell $cells {
    set inst [odb::dbInst_create $block [$db findMaster $cell] "spare_${index}_[string map {sg13g2_ {}} $cell]"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[::hfbs_is_flop $inst]} {
      set flop $inst
    } else {
      lappend ::hfbs_spare_keep $inst
    }
  }
  lappend ::hfbs_spare_keep $tie
  return $flop
}

set ::hfbs_spare_keep {}

set spare_flops {}
set groups 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[::hfbs_free_spot $x $y $quarter_x $quarter_y $macro_boxes]} {
      lappend spare_flops [::hfbs_add_spare_group $block $db $groups $x $y $spare_cells]
      incr groups
    }
  }
}

# Legalization still moves the spares and flops, so the reach keeps 20 um
# inside the spare pitch.
set reach [expr {double($pitch) - [ord::microns_to_dbu 20.0]}]
set worst 0.0
foreach inst [$block getInsts] {
  if {![::hfbs_is_flop $inst] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [::hfbs_centre $inst] x y
  set nearest 1e12
  foreach spare $spare_flops {
    lassign [$spare getLocation] sx sy
    set distance [expr {hypot($x - $sx, $y - $sy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $reach} {
    lappend spare_flops [::hfbs_add_spare_group $block $db $groups $x $y $spare_cells]
    incr groups
    set nearest 0.0
  }
  set worst [expr {max($worst, $nearest)}]
}
utl::info FLW 965 [format "after_global_place.tcl: %d spare groups, farthest flop %.1f um from a spare flop" \
  $groups [ord::dbu_to_microns [expr {round($worst)}]]]

# The spares get their supplies before dont_touch is set, because
# global_connect leaves the pins of a dont_touch instance unconnected.
global_connect
foreach inst $::hfbs_spare_keep {
  $inst setDoNotTouch 1
}

# ============================================================================
# Macro pin diodes
# ============================================================================

# The router's antenna check does not count a macro's own wire, which takes
# up to 41% of the kit's ratio at an SRAM input, and the PHY abstracts have
# no drivers in the merged GDS. Each macro input and each gate on a PHY
# output therefore gets a diode beside it before legalization, so that any
# later route joins it on a low layer. A net from a tie cell needs none.
set diode_master [$db findMaster sg13g2_antennanp]
set phy_masters  {usb_phy_ctrl sata_phy}
set pin_offset   [ord::microns_to_dbu 7.0]

proc ::hfbs_tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc ::hfbs_add_diode {block master net name x y} {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $diode
}

set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set input_diodes 0
set gate_diodes  0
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
        || [string match *CLK [$mterm getName]] || [::hfbs_tie_driven $net]} {
      continue
    }

    # Macro input: just outside the edge that holds the pin
    if {[$mterm getIoType] eq "INPUT"} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $pin_offset}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $pin_offset}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $pin_offset}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $pin_offset}]]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] -> x y
      set x [expr {min(max($x, [lindex $core_box 0]), [lindex $core_box 2] - [$diode_master getWidth])}]
      set y [expr {min(max($y, [lindex $core_box 1]), [lindex $core_box 3] - [$diode_master getHeight])}]
      ::hfbs_add_diode $block $diode_master $net "macro_diode_$input_diodes" $x $y
      incr input_diodes
      continue
    }

    # PHY output: at each gate that it drives
    if {$phy && [$mterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        set load_master [$load_inst getMaster]
        if {![$load isInputSignal] || [$load_master isBlock] || $load_master eq $diode_master} {
          continue
        }
        lassign [$load_inst getLocation] x y
        ::hfbs_add_diode $block $diode_master $net "gate_diode_$gate_diodes" $x $y
        incr gate_diodes
      }
    }
  }
}
global_connect
utl::info FLW 966 "after_global_place.tcl: $input_diodes diodes at macro inputs, $gate_diodes at gates on PHY outputs"
