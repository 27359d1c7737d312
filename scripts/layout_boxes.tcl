# ============================================================================
# layout_boxes.tcl
# Instance boxes of a flow database for the layout picture
# ============================================================================

# Usage: BOXES_ODB=... BOXES_OUT=... openroad -no_init -exit scripts/layout_boxes.tcl
read_db $::env(BOXES_ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES_OUT) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match RM_IHPSG13_* $name]} {
    set kind sram
  } elseif {[$master isBlock]} {
    set kind phy
  } elseif {[string match sg13g2_IOPad* $name] || [string match sg13g2_Corner $name]} {
    set kind pad
  } elseif {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name] || [string match sg13g2_Filler* $name] || [string match bondpad* $name]} {
    continue
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
