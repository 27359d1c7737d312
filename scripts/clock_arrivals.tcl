# ============================================================================
# clock_arrivals.tcl
# Clock arrivals, slews and clock nets by domain
# ============================================================================

# One corner is loaded per session, as sign-off does. Without CLOCK_SPEF the
# wires are estimated from placement with the flow's layer RC, which is what
# the tree stage's repair saw.

set corner   $::env(CLOCK_CORNER)
set mode     $::env(CLOCK_MODE)
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set project  [file normalize [file join [file dirname [info script]] ..]]
set ::env(PROJECT_DIR) $project

# ---------------------------------------------------------------- Liberty
set platform_lib /opt/orfs/flow/platforms/ihp-sg13g2/lib
set pdk          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views        $project/views
array set suffix {
  slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C slow_1p08V_3p0V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C fast_1p32V_3p6V_m40C}
  typ  {typ_1p20V_25C   typ_1p20V_25C   typ_1p20V_25C   typ_1p2V_3p3V_25C}
}
lassign $suffix($corner) cells_suffix sram_suffix phy_suffix io_suffix

define_corners $corner
read_liberty -corner $corner $platform_lib/sg13g2_stdcell_$cells_suffix.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
              RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -corner $corner $pdk/sg13g2_sram/lib/${sram}_$sram_suffix.lib
}
foreach phy {usb_phy_ctrl sata_phy} {
  read_liberty -corner $corner $views/${phy}_$phy_suffix.lib
}
read_liberty -corner $corner $pdk/sg13g2_io/lib/sg13g2_io_$io_suffix.lib

# ---------------------------------------------------------------- design and constraints
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Sourced from the project root, as sign-off reads it, with every clock
# propagated and removal checked.
set here [pwd]
cd $project
source constraints/$mode.sdc
cd $here
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

if {$spef ne ""} {
  read_spef $spef
} else {
  source $project/flow/layer_rc.tcl
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

set out [open $::env(CLOCK_OUT) w]
proc emit {args} { puts $::out [join $args] }
proc ns {value} { format %.3f $value }

proc pin_named {name} {
  set pin [sta::find_pin $name]
  expr {$pin eq "NULL" ? "" : $pin}
}

# An unclocked pin reads as an infinite arrival.
proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

# Early and late arrival of the rising edge, and their midpoint, which is
# the figure that sign-off averages over the registers.
proc midpoint {pin} {
  set early [arrival $pin min]
  set late  [arrival $pin max]
  if {$early eq "" || $late eq ""} { return "" }
  expr {($early + $late) / 2.0}
}

proc slew {pin} {
  set value [get_property $pin slew_max]
  if {![string is double -strict $value] || abs($value) > 1e6} { return 0.0 }
  return $value
}

# ---------------------------------------------------------------- routed length
# Length by layer of a net's detailed route and the box that it covers,
# both empty before routing. The length call of dbWire counts entries, not
# microns, so the route is walked point by point.
array set route {}

# One decoder serves every net, because deleting one ended the session with
# a double free.
set decoder [odb::dbWireDecoder]
proc route_of {net} {
  set key [$net getId]
  if {[info exists ::route($key)]} { return $::route($key) }
  set layers {}
  set box {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder $::decoder
    $decoder begin $wire
    set previous ""
    set layer ""
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} break
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        set previous ""
        set layer [[$decoder getLayer] getName]
      } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set layer [expr {$layer eq [[$via getBottomLayer] getName] ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
      } elseif {$op == $::odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
        set layer [expr {$layer eq [[$via getBottomLayer] getName] ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
      } elseif {$op == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        if {$previous ne ""} {
          lassign $previous px py
          dict incr layers $layer [expr {abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y]
        if {![llength $box]} { set box [list $x $y $x $y] }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      }
    }
  }
  set ::route($key) [list $layers $box]
  return $::route($key)
}

proc wire_um {net} {
  lassign [route_of $net] layers box
  set total 0
  dict for {layer length} $layers { incr total $length }
  expr {$total / double($::dbu)}
}

proc layers_um {net} {
  lassign [route_of $net] layers box
  set words {}
  foreach layer [lsort [dict keys $layers]] {
    lappend words [format "%s:%.0f" $layer [expr {[dict get $layers $layer] / double($::dbu)}]]
  }
  join $words " "
}

# How far the route strays outside the box of the net's pins, in um
proc excursion_um {net} {
  lassign [route_of $net] layers box
  if {![llength $box]} { return 0.0 }
  lassign $box rx0 ry0 rx1 ry1
  lassign [pin_box $net] px0 py0 px1 py1
  expr {max($px0 - $rx0, $py0 - $ry0, $rx1 - $px1, $ry1 - $py1, 0) / double($::dbu)}
}

proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  if {![llength $xs]} { return {0 0 0 0} }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
       [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc hpwl_um {net} {
  lassign [pin_box $net] x0 y0 x1 y1
  expr {(($x1 - $x0) + ($y1 - $y0)) / double($::dbu)}
}

# SRAMs whose outline lies inside the box of a net's pins, which a route
# between those pins must cross on Metal5 or go round
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { lappend srams $inst }
}
proc srams_inside {net} {
  lassign [pin_box $net] x0 y0 x1 y1
  set found {}
  foreach sram $::srams {
    set box [$sram getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend found [$sram getName]
    } elseif {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend found [$sram getName]
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ---------------------------------------------------------------- domains
# A register's clock is traced up through buffers and clock gates to the
# clock pad or a test clock mux. The trace gives its domain, whether it
# hangs off the register tree (below a clkbuf_regs buffer) or the macro
# tree, the clock gate on its way, and the number of cells below the pad
# or the mux.
set test_muxes {
  u_core.u_clk.u_usb_clk_mux.u_mux  usb
  u_core.u_clk.u_sata_clk_mux.u_mux sata
}
array set trace {}
proc trace_net {net} {
  set key [$net getId]
  if {[info exists ::trace($key)]} { return $::trace($key) }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set result [list core {} {} 0]
  } else {
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $::test_muxes $name]} {
      set result [list [dict get $::test_muxes $name] {} {} 1]
    } elseif {[[$inst getMaster] isPad]} {
      set result [list core {} {} 1]
    } else {
      set upstream {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [$iterm getNet]
        if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} { lappend upstream $input }
      }
      if {[llength $upstream] != 1} {
        set result [list "?$name" {} {} 1]
      } else {
        lassign [trace_net [lindex $upstream 0]] domain roots gates depth
        if {[string match clkbuf_regs_* $name]} { lappend roots $name }
        if {[string match sg13g2_slgcp* $master]} { lappend gates $name }
        set result [list $domain $roots $gates [expr {$depth + 1}]]
      }
    }
  }
  set ::trace($key) $result
  return $result
}

# Clock gates are left out, as sign-off leaves them out of the register mean.
set registers {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [$master isPad] || [string match sg13g2_*lgcp* [$master getName]]} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lassign [trace_net $net] domain roots gates depth
  set branch [expr {[llength $roots] ? "register" : "macro"}]
  set gated  [expr {[llength $gates] ? "gated" : "direct"}]
  lappend registers [list $pin $domain $branch $gated $depth [midpoint $pin] [slew $pin] $net [lindex $gates 0]]
}

emit "corner $corner, mode $mode, [file tail $::env(CLOCK_ODB)], parasitics [expr {$spef eq {} ? {placement estimate} : [file tail $spef]}]"
emit ""
emit "Register clock arrival (midpoint of early and late rise, ns) by domain, tree and gating"
emit [format "%-6s %-9s %-7s %6s %8s %8s %8s %7s" domain tree gating count mean least most depth]
array set groups {}
foreach register $registers {
  lassign $register pin domain branch gated depth time
  if {$time eq ""} continue
  lappend groups($domain,$branch,$gated) [list $time $depth]
  lappend groups($domain,all,all) [list $time $depth]
  lappend groups(all,all,all) [list $time $depth]
}
foreach key [lsort [array names groups]] {
  set times  [lmap item $groups($key) { lindex $item 0 }]
  set depths [lmap item $groups($key) { lindex $item 1 }]
  set count [llength $times]
  lassign [split $key ,] domain branch gated
  emit [format "%-6s %-9s %-7s %6d %8.3f %8.3f %8.3f %7.1f" $domain $branch $gated $count \
    [expr {[tcl::mathop::+ {*}$times] / $count}] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] [expr {double([tcl::mathop::+ {*}$depths]) / $count}]]
}
set all_times [lmap item $groups(all,all,all) { lindex $item 0 }]
set register_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]

# ---------------------------------------------------------------- points on the clock network
emit ""
emit "Points on the clock network (rise, ns)"
emit [format "%-58s %8s %8s %8s %8s" pin early late slew "net um"]
set points {
  u_pad_core_clk/p2c
  clkbuf_0_in_core_clk/A clkbuf_regs_0_core_clk/A clkbuf_regs_0_core_clk/X
  u_core.u_clk.u_usb_clk_mux.u_mux/A0 u_core.u_clk.u_usb_clk_mux.u_mux/A1 u_core.u_clk.u_usb_clk_mux.u_mux/X
  clkbuf_regs_1_core_clk/A clkbuf_regs_1_core_clk/X u_usb_macro/clk_in
  u_core.u_clk.u_sata_clk_mux.u_mux/A0 u_core.u_clk.u_sata_clk_mux.u_mux/A1 u_core.u_clk.u_sata_clk_mux.u_mux/X
  clkbuf_regs_2_core_clk/A clkbuf_regs_2_core_clk/X u_sata_phy/clk_in
  u_core.u_sb.g_info[0].u_info_gate.u_gate/CLK u_core.u_sb.g_info[0].u_info_gate.u_gate/GCLK
}
foreach name $points {
  set pin [pin_named $name]
  if {$pin eq ""} { emit "$name: not found"; continue }
  set iterm [$block findITerm $name]
  set length [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? 0 : [wire_um [$iterm getNet]]}]
  set early [arrival $pin min]
  set late  [arrival $pin max]
  emit [format "%-58s %8s %8s %8.3f %8.0f" $name \
    [expr {$early eq "" ? "-" : [ns $early]}] [expr {$late eq "" ? "-" : [ns $late]}] [slew $pin] $length]
}

# ---------------------------------------------------------------- SRAM clock pins
emit ""
emit "SRAM and PHY clock pins (midpoint rise, ns)"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match -nocase *clk* $name] || [$iterm isOutputSignal]} continue
    if {[$iterm getNet] eq "NULL"} continue
    set pin [pin_named [iterm_name $iterm]]
    if {$pin eq ""} continue
    set time [midpoint $pin]
    lassign [trace_net [$iterm getNet]] domain roots gates depth
    emit [format "%-58s %-5s %8s %8.3f" [iterm_name $iterm] $domain [expr {$time eq "" ? "-" : [ns $time]}] [slew $pin]]
  }
}

# ---------------------------------------------------------------- clock gates
emit ""
emit "Clock gates by clock arrival, latest first (midpoint rise at CLK, ns)"
emit [format "%-54s %8s %-34s %7s %7s %7s" gate arrival "net at CLK" "wire um" "hpwl um" "out um"]
set gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set time [midpoint [pin_named [iterm_name $iterm]]]
  if {$time ne ""} { lappend gates [list $inst $time [$iterm getNet]] }
}
foreach gate [lrange [lsort -real -decreasing -index 1 $gates] 0 14] {
  lassign $gate inst time net
  emit [format "%-54s %8.3f %-34s %7.0f %7.0f %7.0f" [$inst getName] $time [$net getName] \
    [wire_um $net] [hpwl_um $net] [excursion_um $net]]
}
emit "[llength $gates] clock gates"

# ---------------------------------------------------------------- port registers
# Registers that a port with an input delay reaches, or that drive a port
# with an output delay, against the mean of every register.
emit ""
emit [format "Port registers against the register mean of %.3f ns" $register_mean]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set ends   [get_fanout -from $inputs -endpoints_only -flat]
set starts [get_fanin -to $outputs -startpoints_only -flat]
set by_instance {}
foreach register $registers {
  dict set by_instance [[[sta::sta_to_db_pin [lindex $register 0]] getInst] getName] $register
}
set port_registers {}
foreach pin [concat $ends $starts] {
  if {[$pin is_top_level_port]} continue
  set name [[sta::sta_to_db_inst [$pin instance]] getName]
  if {[dict exists $by_instance $name]} { dict set port_registers $name 1 }
}
foreach name [lsort [dict keys $port_registers]] {
  lassign [dict get $by_instance $name] pin domain branch gated depth time
  if {$time eq ""} continue
  emit [format "%-64s %-5s %8.3f %+8.3f" [get_full_name $pin] $domain $time [expr {$time - $register_mean}]]
}
emit "[dict size $port_registers] port registers"

# ---------------------------------------------------------------- clock pin slew
emit ""
emit "Register clock pins over 150 ps of slew"
emit [format "%-62s %7s %7s %-44s %5s %7s %7s %7s %s" pin "slew ps" "at X" net fanout "wire um" "hpwl um" "out um" "SRAMs in the pin box"]
set slow_pins [lsort -real -decreasing -index 6 [lmap register $registers {
  if {[lindex $register 6] <= 0.150} continue
  set register
}]]
foreach register $slow_pins {
  lassign $register pin domain branch gated depth time pin_slew net
  set driver [driver_of $net]
  set driver_slew [expr {$driver eq "NULL" ? 0.0 : [slew [pin_named [iterm_name $driver]]]}]
  emit [format "%-62s %7.1f %7.1f %-44s %5d %7.0f %7.0f %7.0f %s" [get_full_name $pin] [expr {$pin_slew * 1000}] \
    [expr {$driver_slew * 1000}] [$net getName] [expr {[llength [$net getITerms]] - 1}] [wire_um $net] [hpwl_um $net] \
    [excursion_um $net] [join [srams_inside $net] " "]]
}
emit "[llength $slow_pins] of [llength $registers] register clock pins over 150 ps"

# ---------------------------------------------------------------- long clock nets
emit ""
emit "Clock nets longer than 600 um (routed length, or the pin box before routing)"
emit [format "%-52s %-36s %5s %7s %7s %7s %8s %s" net driver fanout "wire um" "hpwl um" "out um" "slew ps" "route by layer"]
set long {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set length [wire_um $net]
  set box [hpwl_um $net]
  if {max($length, $box) < 600} continue
  lappend long [list $net [expr {max($length, $box)}] $length $box]
}
foreach item [lsort -real -decreasing -index 1 $long] {
  lassign $item net size length box
  set driver [driver_of $net]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [pin_named [iterm_name $iterm]]
    if {$pin ne ""} { set worst [expr {max($worst, [slew $pin])}] }
  }
  emit [format "%-52s %-36s %5d %7.0f %7.0f %7.0f %8.1f %s" [$net getName] \
    [expr {$driver eq "NULL" ? "port" : [iterm_name $driver]}] [expr {[llength [$net getITerms]] - 1}] \
    $length $box [excursion_um $net] [expr {$worst * 1000}] [layers_um $net]]
}

# ---------------------------------------------------------------- hold paths
emit ""
close $out
set report $::env(CLOCK_OUT)
if {$mode eq "shift"} {
  report_checks -path_delay min -to [pin_named {u_core.u_usb.u_sts_tx.spare_data[6]$_DFF_P_/D}] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end >> $report
} else {
  report_checks -path_delay min -to [pin_named {u_core.u_sb.g_info[0].info[29]$_DFF_P_/SCD}] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end >> $report
}
report_clock_latency -digits 3 >> $report
