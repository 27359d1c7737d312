# ============================================================================
# pad_straps.tcl
# Core ring feeds from the north and south supply pads
# ============================================================================

# pdngen joins the ring to the pad rails on the east and west sides only. On
# the north and south sides, where the ring runs on TopMetal2 with VDD
# outside, each VDD pad gets three TopMetal2 fingers from its TopMetal2 pin (23.5
# to 38.5 um deep) to the VDD ring, and each VSS pad gets the VSS TopMetal1
# stripes under it carried on to its TopMetal1 rail (2 to 20 um deep). Both
# are plain overlaps on one layer, so no via is drawn outside the ring.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set io_depth [ord::microns_to_dbu [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH)}]]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
proc ::hfbs_dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc ::hfbs_shapes {net layer type} {
  set found {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $layer && [$shape getWireShapeType] eq $type} {
        lappend found $shape
      }
    }
  }
  return $found
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vdd_feed [odb::dbSWire_create $vdd ROUTED]
set vss_feed [odb::dbSWire_create $vss ROUTED]
set fed 0

foreach pad [$block getInsts] {
  set master [[$pad getMaster] getName]
  if {$master ne "sg13g2_IOPadVdd" && $master ne "sg13g2_IOPadVss"} {
    continue
  }
  set box [$pad getBBox]
  if {[$box yMin] >= [$die yMax] - $io_depth} {
    set side north
    set inner [$box yMin]
    set sign 1
  } elseif {[$box yMax] <= [$die yMin] + $io_depth} {
    set side south
    set inner [$box yMax]
    set sign -1
  } else {
    continue
  }

  if {$master eq "sg13g2_IOPadVdd"} {
    # VDD ring segment on this side
    set ring ""
    foreach shape [::hfbs_shapes $vdd $topmetal2 RING] {
      if {[$shape getDX] > [$shape getDY] && abs([$shape yMin] - $inner) < [::hfbs_dbu 60]} {
        set ring $shape
      }
    }
    if {$ring eq ""} {
      utl::error FLW 970 "pad_straps.tcl: no VDD ring on the $side side"
    }
    set pin_end [expr {$inner + $sign * [::hfbs_dbu 38.5]}]
    set ring_end [expr {$sign > 0 ? [$ring yMin] : [$ring yMax]}]
    # Three fingers of 18 um, 5.5 um apart, over the 65 um between the
    # pad's edges less 7.5 um: one strap that wide would need slits (rule
    # Slt.c, TopMetal2 wider than 30 um), and 5.5 um keeps the wide-line
    # spacing of rule TM2.bR.
    set finger_x [expr {[$box xMin] + [::hfbs_dbu 7.5]}]
    for {set finger 0} {$finger < 3} {incr finger} {
      odb::dbSBox_create $vdd_feed $topmetal2 \
        $finger_x [expr {min($pin_end, $ring_end)}] \
        [expr {$finger_x + [::hfbs_dbu 18]}] [expr {max($pin_end, $ring_end)}] STRIPE
      incr finger_x [::hfbs_dbu 23.5]
    }
    incr fed
  } else {
    set fingers 0
    foreach shape [::hfbs_shapes $vss $topmetal1 STRIPE] {
      if {[$shape getDY] < [$shape getDX]} {
        continue
      }
      set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
      if {$centre < [$box xMin] + [::hfbs_dbu 10] || $centre > [$box xMax] - [::hfbs_dbu 10]} {
        continue
      }
      set stripe_end [expr {$sign > 0 ? [$shape yMax] : [$shape yMin]}]
      set rail [expr {$inner + $sign * [::hfbs_dbu 12]}]
      odb::dbSBox_create $vss_feed $topmetal1 \
        [expr {$centre - [::hfbs_dbu 5]}] [expr {min($stripe_end, $rail)}] \
        [expr {$centre + [::hfbs_dbu 5]}] [expr {max($stripe_end, $rail)}] STRIPE
      incr fingers
    }
    if {$fingers == 0} {
      utl::error FLW 971 "pad_straps.tcl: no VSS stripe under [$pad getName]"
    }
    incr fed
  }
}
utl::info FLW 972 "pad_straps.tcl: $fed north and south supply pads joined to the ring"

source [file join $::env(FLOW_DIR) check_grid.tcl]
