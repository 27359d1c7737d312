# ============================================================================
# connect_spares.tcl
# Supply pins of the spare cells on a routed database
# ============================================================================

# Runs in a session of its own on a finished database (FIX_ODB) and writes it
# to FIX_OUT. The spare gates and ties were set dont_touch before the flow's
# global_connect, which then left their supply pins off VDD and VSS. Their
# rails abut the row rails, so only the database's connectivity changes; no
# shape moves.
read_db $::env(FIX_ODB)
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend spares $inst
  }
}
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}

# ---------------------------------------------------------------- check
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
utl::info FLW 991 "connect_spares.tcl: [llength $spares] spare cells joined, $open supply pins left on no net"
if {$open > 0} {
  error "connect_spares.tcl: $open supply pins are on no net"
}
write_db $::env(FIX_OUT)
