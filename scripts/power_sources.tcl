# ============================================================================
# power_sources.tcl
# Grid feed points of the core supply pads
# ============================================================================

# Prints the [power] sources of signoff/hfbs_chip.toml for the floorplan
# database in SOURCES_ODB: for each VDD and VSS pad, the point of its net's
# top-metal grid nearest to the middle of the pad's inner edge.
read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

set points {VDD {} VSS {}}
foreach pad [$block getInsts] {
  set master [[$pad getMaster] getName]
  switch $master {
    sg13g2_IOPadVdd { set net_name VDD }
    sg13g2_IOPadVss { set net_name VSS }
    default { continue }
  }
  set box [$pad getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {[$die yMax] - [$box yMax]}] [expr {[$box yMin] - [$die yMin]}] \
                      [expr {[$die xMax] - [$box xMax]}] [expr {[$box xMin] - [$die xMin]}]]
  set side [lindex {north south east west} [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]]
  switch $side {
    north { set px $cx; set py [$box yMin] }
    south { set px $cx; set py [$box yMax] }
    east  { set px [$box xMin]; set py $cy }
    west  { set px [$box xMax]; set py $cy }
  }

  set best ""
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ne "TopMetal1" && $layer ne "TopMetal2"} {
        continue
      }
      set x [expr {min(max($px, [$shape xMin]), [$shape xMax])}]
      set y [expr {min(max($py, [$shape yMin]), [$shape yMax])}]
      set distance [expr {hypot($x - $px, $y - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $layer 0 [expr {int($y)}] [expr {int($x)}]]
      }
    }
  }
  if {$best eq ""} {
    puts stderr "power_sources.tcl: no top-metal shape of $net_name near [$pad getName]"
    exit 1
  }
  lassign $best distance layer unused y x
  dict lappend points $net_name [format {["%s", %.2f, %.2f]} $layer \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts stderr [format "%-16s %-5s %s %.1f um from the pad" [$pad getName] $side $layer [expr {$distance / $dbu}]]
}

foreach net_name {VDD VSS} {
  if {[llength [dict get $points $net_name]] != 5} {
    puts stderr "power_sources.tcl: expected five $net_name pads"
    exit 1
  }
  puts "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
}
