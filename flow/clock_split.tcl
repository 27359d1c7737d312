# ============================================================================
# clock_split.tcl
# Buffers on the long clock nets of the tree
# ============================================================================

# The tree builder joins the last points of its tree to their sink clusters
# without buffers. On the macro tree, whose few sinks spread over the whole
# core, such a net joins five or six leaf buffers up to 2000 um apart, and
# routing round the SRAMs and through congestion made one of them 6900 um
# long. Each clock net over the limit gets a buffer for every group of its
# far loads, placed at the group's centre, and repeaters back towards the
# driver one radius apart, so that no clock wire runs much beyond the radius
# unbuffered. The test clock muxes' output nets are taken as well. Every net
# keeps its fanout or less.
# A point inside a macro, grown by its halo, goes to the nearest side.
proc ::hfbs_off_macros {x y} {
  set dbu [ord::microns_to_dbu 1.0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - 20.0}]
    set y0 [expr {[$box yMin] / double($dbu) - 20.0}]
    set x1 [expr {[$box xMax] / double($dbu) + 20.0}]
    set y1 [expr {[$box yMax] / double($dbu) + 20.0}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# The instance that now drives the net of a load pin
proc ::hfbs_driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  utl::error FLW 951 "clock_split.tcl: no driver on [[$iterm getNet] getName]"
}

proc ::hfbs_split_clock_nets {limit_um radius_um group_um} {
  set block [ord::get_db_block]
  set dbu [ord::microns_to_dbu 1.0]
  set index 0
  set split 0
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2} {
      continue
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    if {![string match {sg13g2_buf*} $driver_master] && ![string match {sg13g2_mux2*} $driver_master]} {
      continue
    }
    lappend candidates [list $net $driver $loads]
  }

  foreach candidate $candidates {
    lassign $candidate net driver loads
    lassign [$driver getAvgXY] found dx dy
    set points {}
    set xs [list $dx]
    set ys [list $dy]
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$hpwl <= $limit_um} {
      continue
    }

    # Far loads, farthest first, gathered round the farthest left
    set far {}
    foreach point $points {
      lassign $point iterm x y
      set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
      if {$distance > $radius_um} {
        lappend far [list $iterm $x $y $distance]
      }
    }
    set far [lsort -real -decreasing -index 3 $far]
    while {[llength $far] > 0} {
      lassign [lindex $far 0] seed sx sy
      set group {}
      set rest {}
      foreach point $far {
        lassign $point iterm x y
        if {[llength $group] < 7 && (abs($x - $sx) + abs($y - $sy)) / double($dbu) <= $group_um} {
          lappend group $point
        } else {
          lappend rest $point
        }
      }
      set far $rest
      set pins {}
      set cx 0.0
      set cy 0.0
      foreach point $group {
        lassign $point iterm x y
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
      }
      set cx [expr {$cx / [llength $group] / $dbu}]
      set cy [expr {$cy / [llength $group] / $dbu}]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $cx $cy] \
        -buffer_name clksplit_$index -net_name clksplit_net_$index
      set previous [::hfbs_driver_of [lindex $group 0 0]]
      incr index

      # Repeaters back towards the driver, one every radius, off the macros
      set ex [expr {double($dx) / $dbu}]
      set ey [expr {double($dy) / $dbu}]
      set length [expr {abs($ex - $cx) + abs($ey - $cy)}]
      for {set step 1} {$step * $radius_um < $length - 0.5 * $radius_um} {incr step} {
        set along [expr {$step * $radius_um}]
        set run_x [expr {abs($ex - $cx)}]
        if {$along <= $run_x} {
          set px [expr {$cx + ($ex > $cx ? $along : -$along)}]
          set py $cy
        } else {
          set px $ex
          set py [expr {$cy + ($ey > $cy ? 1 : -1) * ($along - $run_x)}]
        }
        lassign [::hfbs_off_macros $px $py] px py
        set input [$previous findITerm A]
        insert_buffer -buffer_cell sg13g2_buf_16 \
          -load_pins [list [sta::find_pin "[$previous getName]/A"]] \
          -location [list $px $py] -buffer_name clksplit_$index -net_name clksplit_net_$index
        set previous [::hfbs_driver_of $input]
        incr index
      }
    }
    incr split
  }
  utl::info FLW 950 "clock_split.tcl: $index buffers on $split clock nets over $limit_um um"
}
