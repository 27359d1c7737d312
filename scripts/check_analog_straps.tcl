# ============================================================================
# check_analog_straps.tcl
# PHY analog nets strapped from pin to pad
# ============================================================================

# Usage, from the project root:
#   CHECK_ODB=build/.../6_final.odb openroad -no_init -exit scripts/check_analog_straps.tcl
# Every missed target prints a FAIL line; the script then exits with status 1.

set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "pass: $message"
}

set expected_nets 25

# ============================================================================
# Inputs
# ============================================================================

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  puts "FAIL: CHECK_ODB must name a readable database"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set dbu   [$tech getDbUnitsPerMicron]

# Master pin shapes in chip coordinates, one list per port
proc ports {inst mterm} {
  set box [$inst getBBox]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set result {}
  foreach mpin [$mterm getMPins] {
    set shapes {}
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] eq "NULL"} continue
      set corners {}
      foreach {x y} [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] {
        switch [$inst getOrient] {
          R0     { lappend corners $x $y }
          R90    { lappend corners [expr {$height - $y}] $x }
          R180   { lappend corners [expr {$width - $x}] [expr {$height - $y}] }
          R270   { lappend corners $y [expr {$width - $x}] }
          MX     { lappend corners $x [expr {$height - $y}] }
          MY     { lappend corners [expr {$width - $x}] $y }
          MXR90  { lappend corners $y $x }
          MYR90  { lappend corners [expr {$height - $y}] [expr {$width - $x}] }
        }
      }
      lassign $corners ax ay bx by
      lappend shapes [list [[$geometry getTechLayer] getName] \
        [expr {[$box xMin] + min($ax, $bx)}] [expr {[$box yMin] + min($ay, $by)}] \
        [expr {[$box xMin] + max($ax, $bx)}] [expr {[$box yMin] + max($ay, $by)}]]
    }
    lappend result $shapes
  }
  return $result
}

# Overlap with positive area on the same layer
proc overlaps {first second} {
  lassign $first  layer_a ax0 ay0 ax1 ay1
  lassign $second layer_b bx0 by0 bx1 by1
  return [expr {$layer_a eq $layer_b && min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

# Same layer, overlapping or abutting
proc joins {first second} {
  lassign $first  layer_a ax0 ay0 ax1 ay1
  lassign $second layer_b bx0 by0 bx1 by1
  return [expr {$layer_a eq $layer_b && min($ax1, $bx1) >= max($ax0, $bx0) && min($ay1, $by1) >= max($ay0, $by0)
                && (min($ax1, $bx1) > max($ax0, $bx0) || min($ay1, $by1) > max($ay0, $by0))}]
}

proc root {parents index} {
  upvar $parents parent
  while {$parent($index) != $index} {
    set index $parent($index)
  }
  return $index
}

# ============================================================================
# Analog nets
# ============================================================================

set analog_nets {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "ANALOG"} {
      lappend analog_nets $net
      break
    }
  }
}
if {[llength $analog_nets] == $expected_nets} {
  pass "$expected_nets analog nets"
} else {
  fail "[llength $analog_nets] analog nets, expected $expected_nets"
}

# Every strap piece is at least as wide as a signal strap.
set strap_width_um 2.0
set strap_width [expr {round($strap_width_um * $dbu)}]

# Minimum cut rules of the technology LEF (MINIMUMCUT numCuts WIDTH width):
# a via that joins a wire of that width or wider on the layer needs that
# many cuts. The database holds the rules, but their figures cannot be read
# from Tcl, so they are read from the LEF that the flow loads.
set tech_lef [expr {[info exists ::env(CHECK_TECH_LEF)] ? $::env(CHECK_TECH_LEF)
  : [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms ihp-sg13g2 lef sg13g2_tech.lef]}]
set min_cuts {}
if {[catch {open $tech_lef r} stream]} {
  fail "cannot read the technology LEF $tech_lef for its minimum cut rules"
} else {
  set layer_name ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer_name]} continue
    if {[regexp {^\s*MINIMUMCUT\s+(\d+)\s+WIDTH\s+([0-9.]+)\s*;} $line -> cuts width_um]} {
      dict lappend min_cuts $layer_name [list $cuts [expr {round($width_um * $dbu)}]]
    } elseif {[regexp {^\s*MINIMUMCUT\M} $line]} {
      fail "unread minimum cut rule on $layer_name: [string trim $line]"
    }
  }
  close $stream
  if {[dict size $min_cuts] == 0} {
    fail "no minimum cut rule found in $tech_lef"
  }
}
set wide_vias 0

set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]

set all_shapes {}
foreach net $analog_nets {
  set name [$net getName]

  # Terminals
  set phy_pin {}
  set pad_pin {}
  set bond_pin {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set mterm [$iterm getMTerm]
    if {[string match IO_BOND_* [$inst getName]]} {
      set bond_pin [concat {*}[ports $inst $mterm]]
    } elseif {[$mterm getSigType] eq "ANALOG"} {
      set phy_pin [concat {*}[ports $inst $mterm]]
    } elseif {[[$inst getMaster] getName] eq "sg13g2_IOPadAnalog" && [$mterm getName] eq "pad"} {
      # The core-side port holds no TopMetal2 shape.
      foreach port [ports $inst $mterm] {
        if {[lsearch -index 0 $port TopMetal2] < 0} {
          set pad_pin $port
        }
      }
    }
  }
  if {$phy_pin eq "" || $pad_pin eq "" || $bond_pin eq ""} {
    fail "$name lacks its PHY pin, its pad's core-side pin or its bond pad"
    continue
  }

  # Strap shapes from the routed wiring, one group per via. Extraction and
  # the SPEF read routed wiring only, so special wiring fails the strap.
  if {[llength [$net getSWires]] > 0} {
    fail "$name keeps special wiring, which the extraction leaves out"
  }
  if {[$net isSpecial]} {
    fail "$name is a special net, and DEF and the GDS carry none of its routed wiring"
  }
  set shapes {}
  set groups {}
  set net_vias {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    # The extraction's own wire ordering stops on these nets (ODB-0420),
    # since the chip port lies inside the bond pad's pin.
    if {![$net isWireOrdered]} {
      fail "$name has routed wiring that is not ordered"
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set box [$path_shape cget -shape]
        if {[$box isVia]} {
          set via [$box getVia]
          set via_boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$box getTechVia] getBoxes]}]
          set point [$path_shape cget -point]
          set x [$point x]
          set y [$point y]
          set group {}
          foreach via_box $via_boxes {
            lappend group [llength $shapes]
            lappend shapes [list [[$via_box getTechLayer] getName] \
              [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          }
          lappend groups $group
          set cut_count 0
          foreach via_box $via_boxes {
            if {[[$via_box getTechLayer] getType] eq "CUT"} { incr cut_count }
          }
          set via_master [expr {$via ne "NULL" ? $via : [$box getTechVia]}]
          lappend net_vias [list $x $y $cut_count [[$via_master getBottomLayer] getName] [[$via_master getTopLayer] getName]]
        } else {
          set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          lappend shapes $shape
          set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
          if {$width < $strap_width} {
            fail "$name: [lindex $shape 0] piece at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) is [expr {$width / double($dbu)}] um wide, under $strap_width_um um"
          }
        }
      }
    }
  }
  if {[llength $shapes] == 0} {
    fail "$name has no routed wiring"
    continue
  }
  foreach shape $shapes {
    lappend all_shapes [list $name $shape]
  }

  # Each via on a wire at least as wide as a minimum cut rule's width has at
  # least that rule's number of cuts.
  foreach via_item $net_vias {
    lassign $via_item x y cut_count bottom top
    foreach layer [list $bottom $top] {
      if {![dict exists $min_cuts $layer]} continue
      set widest 0
      foreach shape $shapes {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer ne $layer || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        set widest [expr {max($widest, min($x1 - $x0, $y1 - $y0))}]
      }
      foreach rule [dict get $min_cuts $layer] {
        lassign $rule cuts width
        if {$widest < $width} continue
        incr wide_vias
        if {$cut_count < $cuts} {
          fail "$name: via at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) has $cut_count cut(s) on a $layer wire [expr {$widest / double($dbu)}] um wide, under the $cuts of its minimum cut rule"
        }
      }
    }
  }

  # Connected pieces
  array unset parent
  for {set i 0} {$i < [llength $shapes]} {incr i} {
    set parent($i) $i
  }
  foreach group $groups {
    foreach member [lrange $group 1 end] {
      set parent([root parent $member]) [root parent [lindex $group 0]]
    }
  }
  for {set i 0} {$i < [llength $shapes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
      if {[joins [lindex $shapes $i] [lindex $shapes $j]]} {
        set parent([root parent $i]) [root parent $j]
      }
    }
  }
  # The pad joins its core-side pin to the bond pad inside the cell, so
  # wiring on the pin and wiring on the bond pad count as one piece.
  set through_pad {}
  for {set i 0} {$i < [llength $shapes]} {incr i} {
    foreach pin [concat $pad_pin $bond_pin] {
      if {[overlaps [lindex $shapes $i] $pin]} { lappend through_pad $i }
    }
  }
  foreach member [lrange $through_pad 1 end] {
    set parent([root parent $member]) [root parent [lindex $through_pad 0]]
  }
  set pieces {}
  for {set i 0} {$i < [llength $shapes]} {incr i} {
    dict set pieces [root parent $i] 1
  }

  # Top metal only inside the bond pad, clear of the core ring
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {![string match TopMetal* $layer]} continue
    set inside 0
    foreach pin $bond_pin {
      lassign $pin pin_layer bx0 by0 bx1 by1
      if {$pin_layer eq $layer && $x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} { set inside 1 }
    }
    if {!$inside} {
      fail "$name: $layer shape at ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}]) lies outside the bond pad"
    }
  }

  set phy_pieces {}
  set pad_pieces {}
  for {set i 0} {$i < [llength $shapes]} {incr i} {
    foreach pin $phy_pin {
      if {[overlaps [lindex $shapes $i] $pin]} { lappend phy_pieces [root parent $i] }
    }
    foreach pin $pad_pin {
      if {[overlaps [lindex $shapes $i] $pin]} { lappend pad_pieces [root parent $i] }
    }
  }
  set joined 0
  foreach piece $phy_pieces {
    if {[lsearch -exact $pad_pieces $piece] >= 0} { set joined 1 }
  }
  if {[llength $phy_pieces] == 0} {
    fail "$name: no strap shape overlaps the PHY pin"
  } elseif {[llength $pad_pieces] == 0} {
    fail "$name: no strap shape overlaps the pad's core-side pin"
  } elseif {!$joined} {
    fail "$name: the PHY pin and the pad pin touch different pieces of the strap"
  } elseif {[dict size $pieces] != 1} {
    fail "$name: the strap falls into [dict size $pieces] pieces"
  } else {
    pass "$name: PHY pin to pad pin and bond pad in one piece of [llength $shapes] shapes"
  }

  # Inside the core box only within the PHY pin, carried out to the core
  # edge that the pin faces
  set allowed {}
  foreach pin $phy_pin {
    lassign $pin pin_layer px0 py0 px1 py1
    set margin [expr {2 * $dbu}]
    if {$px0 - [$core xMin] < $margin} { set px0 [$core xMin] }
    if {$py0 - [$core yMin] < $margin} { set py0 [$core yMin] }
    if {[$core xMax] - $px1 < $margin} { set px1 [$core xMax] }
    if {[$core yMax] - $py1 < $margin} { set py1 [$core yMax] }
    lappend allowed [list $pin_layer $px0 $py0 $px1 $py1]
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set inside [list $layer [expr {max($x0, [$core xMin])}] [expr {max($y0, [$core yMin])}] \
                            [expr {min($x1, [$core xMax])}] [expr {min($y1, [$core yMax])}]]
    if {[lindex $inside 3] <= [lindex $inside 1] || [lindex $inside 4] <= [lindex $inside 2]} continue
    set covered 0
    foreach pin $allowed {
      lassign $pin pin_layer px0 py0 px1 py1
      if {$pin_layer eq $layer && [lindex $inside 1] >= $px0 && [lindex $inside 2] >= $py0
          && [lindex $inside 3] <= $px1 && [lindex $inside 4] <= $py1} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "$name: $layer shape at ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}]) enters the core box"
    }
  }
}

# ============================================================================
# Spacing between nets
# ============================================================================

# Metal shapes of different analog nets, and of the analog nets against all
# other wiring on Metal2 to Metal5, must keep the spacing rule of the wider
# shape. A via of a signal route counts on both of its metals.
set metals {Metal2 Metal3 Metal4 Metal5}
set straps {}
set low_x  1e12
set low_y  1e12
set high_x -1e12
set high_y -1e12
foreach item $all_shapes {
  lassign $item name shape
  if {[lindex $shape 0] ni $metals} continue
  lappend straps $item
  set low_x  [expr {min($low_x,  [lindex $shape 1])}]
  set low_y  [expr {min($low_y,  [lindex $shape 2])}]
  set high_x [expr {max($high_x, [lindex $shape 3])}]
  set high_y [expr {max($high_y, [lindex $shape 4])}]
}
foreach net [$block getNets] {
  if {$net in $analog_nets} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $metals} continue
      if {[$box xMax] < $low_x || [$box xMin] > $high_x || [$box yMax] < $low_y || [$box yMin] > $high_y} continue
      lappend straps [list [$net getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set box [$path_shape cget -shape]
      if {[$box xMax] < $low_x || [$box xMin] > $high_x || [$box yMax] < $low_y || [$box yMin] > $high_y} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer ni $metals} continue
        lappend straps [list [$net getName] [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
}

set close 0
for {set i 0} {$i < [llength $straps]} {incr i} {
  lassign [lindex $straps $i] name_a shape_a
  lassign $shape_a layer ax0 ay0 ax1 ay1
  if {[lsearch -exact $analog_nets [$block findNet $name_a]] < 0} continue
  for {set j 0} {$j < [llength $straps]} {incr j} {
    lassign [lindex $straps $j] name_b shape_b
    if {$name_a eq $name_b || ($j < $i && [lsearch -exact $analog_nets [$block findNet $name_b]] >= 0)} continue
    lassign $shape_b layer_b bx0 by0 bx1 by1
    if {$layer ne $layer_b} continue
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    set width [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]
    set rule [[$tech findLayer $layer] getSpacing $width $width]
    if {$dx * $dx + $dy * $dy < $rule * $rule} {
      fail "$name_a and $name_b closer than [expr {$rule / double($dbu)}] um on $layer near ([expr {$ax0 / double($dbu)}], [expr {$ay0 / double($dbu)}])"
      incr close
    }
  }
}
if {$close == 0} {
  pass "[llength $straps] metal shapes near the straps keep their spacing"
}

if {$wide_vias > 0} {
  pass "$wide_vias via ends on wide strap metal checked against the minimum cut rules"
} else {
  fail "no via of a strap was checked against a minimum cut rule"
}

# ============================================================================
# Result
# ============================================================================

if {$failures > 0} {
  puts "check_analog_straps: $failures target(s) missed"
  exit 1
}
puts "check_analog_straps: every target met"
exit 0
