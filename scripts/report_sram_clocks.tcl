# ============================================================================
# report_sram_clocks.tcl
# SRAM clock arrival against the registers of the same clock, and the hold
# buffers that the repair left, for one corner (design review DR-12)
# ============================================================================

# Run through the flow's make 'run' target with CORNERS set to one corner, so
# that each arrival is that corner's alone. REPORT_ODB names the stage (a
# database after the tree), REPORT_OUT the report.
#
# Each SRAM clock pin is compared with the mean clock arrival of the
# registers that its clock reaches. The design review asks that the SRAMs be
# clocked early, so that the hold time of their data and mask inputs is met
# by skew rather than by delay cells. The script fails when it finds no SRAM
# clock pin, when a pin has no arrival or no clock, or when a pin is clocked
# later than the mean of its clock's registers. Each failure is a line
# "FAIL: key: text", read by check_pending.sh with the prefix sram.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set corner [lindex $::env(CORNERS) 0]
set out [open $::env(REPORT_OUT) w]
set block [ord::get_db_block]
set failures 0

proc ::hfbs_clock_of {pin} {
  set names {}
  foreach clk [get_property $pin clocks] { lappend names [get_full_name $clk] }
  return [lsort -unique $names]
}

# ---------------------------------------------------------------- registers
# Mean rising arrival at the clock pins of the standard-cell registers, by
# clock. A pin reached by more than one clock (the test-mode muxes) counts
# for each.
array set sum {}
array set count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} continue
  if {![$master isSequential]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin == ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival == "" || ![string is double $arrival]} continue
    foreach clk [::hfbs_clock_of $pin] {
      if {![info exists sum($clk)]} { set sum($clk) 0.0; set count($clk) 0 }
      set sum($clk) [expr {$sum($clk) + $arrival}]
      incr count($clk)
    }
  }
}
puts $out "corner $corner"
puts $out [format "%-28s %8s %10s" clock registers mean_ns]
foreach clk [lsort [array names count]] {
  puts $out [format "%-28s %8d %10.3f" $clk $count($clk) [expr {$sum($clk) / $count($clk)}]]
}

# ---------------------------------------------------------------- SRAM clocks
puts $out ""
puts $out [format "%-58s %-10s %9s %9s %9s" pin clock arrival reg_mean early_by]
set pins 0
set least ""
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match *_CLK $name]} continue
    if {[$iterm getNet] == "NULL"} continue
    incr pins
    set full [$inst getName]/$name
    set pin [get_pins $full]
    set arrival [get_property $pin arrival_max_rise]
    set clocks [::hfbs_clock_of $pin]
    if {$arrival == "" || ![string is double $arrival] || $clocks == ""} {
      puts $out "FAIL: no arrival: $full"
      incr failures
      continue
    }
    foreach clk $clocks {
      if {![info exists count($clk)]} {
        puts $out "FAIL: no registers: $full on $clk"
        incr failures
        continue
      }
      set mean [expr {$sum($clk) / $count($clk)}]
      set early [expr {$mean - $arrival}]
      set mark ""
      if {$early <= 0.0} {
        puts $out [format "FAIL: late clock: %s on %s, %.3f ns after the registers' mean" $full $clk [expr {-$early}]]
        incr failures
      }
      if {$least == "" || $early < $least} { set least $early }
      puts $out [format "%-58s %-10s %9.3f %9.3f %9.3f%s" $full $clk $arrival $mean $early $mark]
    }
  }
}
if {$pins == 0} {
  puts $out "FAIL: no sram: no SRAM clock pin found"
  incr failures
}

# ---------------------------------------------------------------- hold buffers
# Hold buffers carry the repair's 'hold' prefix. Those on a path into an SRAM
# input are found by walking back from each SRAM input pin through them.
set hold 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold }
}
array set at_sram {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    while {$net != "NULL"} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver == "" || ![string match hold* [$driver getName]]} break
      set at_sram([$driver getName]) 1
      set net ""
      foreach other [$driver getITerms] {
        if {[$other isInputSignal]} { set net [$other getNet] }
      }
      if {$net == ""} break
    }
  }
}

# Worst hold slack into the SRAM data, mask and address pins at this corner
set sram_hold ""
foreach pattern {*u_macro/?_DIN* *u_macro/?_BM* *u_macro/?_ADDR*} {
  set pins_hold [get_pins -quiet -hierarchical $pattern]
  if {$pins_hold == ""} continue
  foreach path [find_timing_paths -path_delay min -to $pins_hold -group_path_count 1] {
    set slack [get_property $path slack]
    if {$sram_hold == "" || $slack < $sram_hold} { set sram_hold $slack }
  }
}

puts $out ""
puts $out "sram_clock_pins $pins"
puts $out [format "sram_clock_early_min_ns %.3f" [expr {$least == "" ? 0.0 : $least}]]
puts $out "hold_buffers $hold"
puts $out "hold_buffers_into_sram [array size at_sram]"
puts $out "sram_input_hold_slack_ns $sram_hold"
puts $out "check_sram: $failures failures at the $corner corner"
close $out
if {$failures > 0} {
  puts "report_sram_clocks.tcl: $failures failures, see $::env(REPORT_OUT)"
  exit 1
}
puts "report_sram_clocks.tcl: $pins SRAM clock pins clocked early, see $::env(REPORT_OUT)"
