# ============================================================================
# floorplan.tcl
# Scan flop swap and PHY quarter keep-out
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Mapped netlist
# ============================================================================

# ABC's mapping script buffers every high-fanout net, which doubles the cell
# count; the flow has just removed those buffers. This netlist, before scan,
# is the synthesised netlist that sign-off sizes and proves against.
#
# The pad ring has made VDD, VSS, IOVDD and IOVSS top ports, which this session
# still takes for signal inputs, so write_verilog would list them. A fresh
# session reads them as supply ports and leaves them out, as the final netlist
# does.
set mapped_odb    $::env(RESULTS_DIR)/2_0_mapped.odb
set mapped_script $::env(RESULTS_DIR)/2_0_mapped.tcl
write_db $mapped_odb
set script [open $mapped_script w]
puts $script "read_db $mapped_odb"
puts $script "write_verilog $::env(RESULTS_DIR)/2_0_mapped.v"
close $script
exec $::env(OPENROAD_EXE) -no_init -exit $mapped_script >@ stdout 2>@ stderr
file delete $mapped_odb $mapped_script

# ============================================================================
# Scan flops
# ============================================================================

# Every flop becomes its muxed-D scan twin here, before the power grid, where
# the stock scan_replace crashes on IHP. The twin has two more pins, so it is
# a new instance that takes over the old one's nets and name. The test_mode and scan_en pad flops
# stay plain because the modes hold their outputs by case analysis.
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set test_flops {}
foreach pattern {u_core.u_io.test_mode_q* u_core.u_io.scan_en_q*} {
  set found [get_cells -filter "ref_name =~ sg13g2_*df*" $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 910 "floorplan.tcl: expected one flop for $pattern, found [llength $found]"
  }
  lappend test_flops [get_full_name $found]
}

set scan_en_inst [$block findInst [lindex $test_flops 1]]
set scan_en_net  [[$scan_en_inst findITerm Q] getNet]
if {$scan_en_net eq "NULL"} {
  utl::error FLW 911 "floorplan.tcl: the scan_en pad flop drives no net"
}

set swapped 0
set plain   0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} {
    continue
  }
  if {[$inst getName] in $test_flops} {
    incr plain
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  [$twin findITerm SCE] connect $scan_en_net
  incr swapped
}
utl::info FLW 912 "floorplan.tcl: $swapped scan flops, $plain plain test flops"

# ============================================================================
# PHY quarter
# ============================================================================

# The southeast quarter of the core box holds only the two PHY macros: a hard
# blockage keeps every standard cell out of it.
set core [$block getCoreArea]
set quarter_x [expr {[$core xMin] + [ord::microns_to_dbu $::env(PHY_QUARTER_X)]}]
set quarter_y [expr {[$core yMin] + [ord::microns_to_dbu $::env(PHY_QUARTER_Y)]}]
set keep_out [odb::dbBlockage_create $block $quarter_x [$core yMin] [$core xMax] $quarter_y]
utl::info FLW 913 "floorplan.tcl: PHY quarter blocked from ([ord::dbu_to_microns $quarter_x], [ord::dbu_to_microns [$core yMin]]) to ([ord::dbu_to_microns [$core xMax]], [ord::dbu_to_microns $quarter_y])"
