# ============================================================================
# handoff_layout.tcl
# Chip abstract and netlists from the final database
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set out   $::env(HANDOFF_DIR)

# ---------------------------------------------------------------- abstract
write_abstract_lef -bloat_occupied_layers $out/hfbs_chip.lef

# ---------------------------------------------------------------- netlists
# The flow's 6_final.v drops the antenna diodes and the bond pads with the
# other physical-only cells, but the sign-off extraction names the diodes'
# pins, and the bond pads' pins on the 25 PHY analog nets, whose straps are
# routed wiring that ends on the bond pad. A netlist without them cannot take
# the SPEF. Both netlists keep the diodes and the bond pads (class COVER with
# a signal pin) and leave out the same cells as the flow's otherwise.
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_WELLTAP ENDCAP*}
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type eq "CORE_ANTENNACELL"} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {$type eq "COVER" && $signal_pins > 0} continue
    set physical 0
    foreach pattern $physical_types {
      if {[string match $pattern $type]} { set physical 1 }
    }
    set timed [llength [get_lib_cells -quiet */[$master getName]]]
    if {$physical || ($signal_pins == 0 && !$timed)} { lappend removed [$master getName] }
  }
}
write_verilog -remove_cells $removed $out/hfbs_chip.v
write_verilog -include_pwr_gnd -remove_cells $removed $out/hfbs_chip_pg.v

# ---------------------------------------------------------------- pads
# Bond pad of each port, for the read-back of the abstract
set pads [open $out/readback/pads.txt w]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $pads [format "%-16s %-7s %-9s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getSigType] \
        [[$box getTechLayer] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}
close $pads

# ---------------------------------------------------------------- pad list
# Side, order and cell of every pad, with the port on its bond pad. Each side
# is counted from its west or south end.
set die_box [$block getDieArea]
set rows {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} { error "handoff_layout: [$inst getName] has no bond pad" }
  set port [[[lindex [$bond getITerms] 0] getNet] getName]
  set box  [$bond getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge 200.0
  set width [ord::dbu_to_microns [$die_box dx]]
  if {$y > $width - $edge} {
    set side north; set along $x
  } elseif {$x > $width - $edge} {
    set side east; set along $y
  } elseif {$y < $edge} {
    set side south; set along $x
  } else {
    set side west; set along $y
  }
  lappend rows [list $side $along $port [$inst getName] [[$inst getMaster] getName] $x $y]
}
set list [open $out/hfbs_chip_pads.txt w]
puts $list [format "%-6s %5s  %-14s %-22s %-20s %9s %9s" side order port instance cell x_um y_um]
foreach side {north east south west} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side along port name cell x y
    puts $list [format "%-6s %5d  %-14s %-22s %-20s %9.1f %9.1f" $side [incr order] $port $name $cell $x $y]
  }
}
close $list

# ---------------------------------------------------------------- nets without routed wire
# The SPEF read-back tells these apart from routed nets that lost their
# parasitics.
set unwired [open $out/readback/unwired_nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] ne "NULL"} continue
  puts $unwired "[$net getName] [expr {[llength [$net getSWires]] > 0 ? "strap" : "abutment"}]"
}
close $unwired

set die [$block getDieArea]
puts "handoff_layout: die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um,\
  [llength $removed] masters left out of the netlists"
