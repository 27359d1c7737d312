# ============================================================================
# pdn.tcl
# Core ring, straps and macro grids from the supply pads
# ============================================================================

# ============================================================================
# Global connections
# ============================================================================

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

set block [ord::get_db_block]
set vdd_pads {}
set vss_pads {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { lappend vdd_pads [$inst getName] }
    sg13g2_IOPadVss { lappend vss_pads [$inst getName] }
  }
}
if {[llength $vdd_pads] != 5 || [llength $vss_pads] != 5} {
  utl::error FLW 940 "pdn.tcl: expected five VDD and five VSS pads, found [llength $vdd_pads] and [llength $vss_pads]"
}

define_pdn_grid -name core_grid -voltage_domains CORE

# The ring is joined to the five VDD and five VSS pads only, so the grid is
# fed where the supply really enters.
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths 12.0 -spacings 3.0 \
  -core_offsets 5.0 -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Metal5 straps over the rows run midway between two followpins, so that
# the Metal1 to TopMetal1 via stacks on the rails never touch them; they join
# the TopMetal1 straps only.
add_pdn_stripe -grid core_grid -layer Metal5 -width 1.0 -spacing 6.56 -pitch 113.4 \
  -offset 54.31 -extend_to_core_ring

# TopMetal1 straps stand every 15 um, alternating nets, so that the 35 um
# strips of rows beside the FIS queues still see straps of both nets. Each
# strap's via stack down to Metal1 blocks the upright Metal2 and Metal4
# tracks under it, so the straps are 2.2 um wide (4.0 um up to flow-full4,
# about 27% of those tracks) on the same centres. IR drop was 0.47% and the
# supply current density 36.7% of the limit with the wider straps
# (runs/flow-full4.rst); the Metal1 rail currents, which set the density,
# keep the same strap pitch.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -spacing 12.8 -pitch 30.0 \
  -offset 10.9 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 8.0 -spacing 17.0 -pitch 50.0 \
  -offset 10.0 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ============================================================================
# SRAM grids
# ============================================================================

# SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4. Upright
# macros get Metal5 straps across them, joined up to TopMetal1.
define_pdn_grid -macro -name sram_upright -cells {RM_IHPSG13_*} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 6.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# A macro turned by 90 degrees has its Metal4 pins parallel to Metal5, so
# they are joined straight to the TopMetal1 straps that cross them.
define_pdn_grid -macro -name sram_turned -cells {RM_IHPSG13_*} \
  -orient {R90 R270 MXR90 MYR90} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

# ============================================================================
# PHY grids
# ============================================================================

# The PHY macros bring their supplies up on TopMetal1 stripes, which the
# core's TopMetal2 straps cross.
define_pdn_grid -macro -name phy -cells {usb_phy_ctrl sata_phy} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid phy -layers {TopMetal1 TopMetal2}
