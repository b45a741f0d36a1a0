set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step $::env(SCB_TRUNK_STEP)
set trunk_cell $::env(SCB_TRUNK_CELL)

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# MACRO CLOCK PINS
# The tree builder would put the 24 macros on a tree of their own, clocked well ahead
# of the registers. Their pins are taken off here and joined to the register tree in
# post_cts.tcl, once it exists.
#
# With SCB_MACRO_GATES a pin that a clock gate drives alone stays on the gated net, and
# the gate's clock input is taken off instead and joined to the tree as the macro would
# be. The gate takes the larger SCB_MACRO_GATE_CELL for the 25 fF pin and is placed at
# the pin, so that the gated net stays a short stub.
set ::scb_macro_clock_pins {}
set ::scb_macro_gates {}
set macro_gates [expr { [info exists ::env(SCB_MACRO_GATES)] && $::env(SCB_MACRO_GATES) }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![regexp {clk$} [[$iterm getMTerm] getName]] } {
      continue
    }
    set gate "NULL"
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set gate [$other getInst]
      }
    }
    if { $macro_gates && $gate != "NULL" && [string match ICG* [[$gate getMaster] getName]]
         && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]] } {
      set clock_pin [$gate findITerm CLK]
      lappend ::scb_macro_gates [list [$gate getName] [[$clock_pin getNet] getName] \
        [$inst getName] [[$iterm getMTerm] getName]]
      $clock_pin disconnect
      $gate swapMaster [[ord::get_db] findMaster $::env(SCB_MACRO_GATE_CELL)]
      set box [$iterm getBBox]
      $gate setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
      $gate setPlacementStatus PLACED
      continue
    }
    lappend ::scb_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "Took [llength $::scb_macro_clock_pins] macro clock pins off their clock nets."
if { $macro_gates } {
  utl::info FLW 937 [format "Took %d macro clock gates off their clock nets, as %s beside their macros' pins." \
    [llength $::scb_macro_gates] $::env(SCB_MACRO_GATE_CELL)]
}

# TRUNK BUILDING
set ::scb_trunk_nets {}
set ::scb_trunk_count 0
set ::scb_taps [dict create]

proc add_buffer { input_net x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name "clock_trunk_$::scb_trunk_count"
  incr ::scb_trunk_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCB_TRUNK_CELL)] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr { round($x * $dbu) - $width / 2 }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  lappend ::scb_trunk_nets $input_net
  return $net
}

# Buffers every step or less along a straight run, the last one at the far end
proc run_to { net from_x from_y to_x to_y step } {
  set length [expr { abs($to_x - $from_x) + abs($to_y - $from_y) }]
  set count [expr { max(1, int(ceil($length / $step - 1e-6))) }]
  for { set i 1 } { $i <= $count } { incr i } {
    set x [expr { $from_x + ($to_x - $from_x) * $i / double($count) }]
    set y [expr { $from_y + ($to_y - $from_y) * $i / double($count) }]
    set net [add_buffer $net $x $y]
  }
  return $net
}

proc port_net_and_y { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list $net [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc sinks_of { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc move_sinks { sinks net } {
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}

proc centroid { sinks } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [inst_centre [$iterm getInst]] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [llength $sinks]
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

# A tap that falls on a macro or its halo goes up to the rows above the column
proc clear_of_macros { x y } {
  set halo $::env(SCB_MACRO_HALO)
  set moved 1
  while { $moved } {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      set box [$inst getBBox]
      if { $x > [microns [$box xMin]] - $halo && $x < [microns [$box xMax]] + $halo
           && $y > [microns [$box yMin]] - $halo && $y < [microns [$box yMax]] + $halo } {
        set y [expr { [microns [$box yMax]] + $halo + 1.0 }]
        set moved 1
      }
    }
  }
  return [list $x $y]
}

# BANK REGIONS
# The core is cut into four regions at the middle of each gap between neighbouring banks
set bank_span [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  regexp -nocase {bank[^0-9./]*([0-9]+)} [string map {\\ ""} [$inst getName]] -> bank
  set box [$inst getBBox]
  set low [microns [$box xMin]]
  set high [microns [$box xMax]]
  if { [dict exists $bank_span $bank] } {
    lassign [dict get $bank_span $bank] old_low old_high
    set low [expr { min($low, $old_low) }]
    set high [expr { max($high, $old_high) }]
  }
  dict set bank_span $bank [list $low $high]
}
set cuts {}
foreach bank {0 1 2} {
  set next [expr { $bank + 1 }]
  lappend cuts [expr { ([lindex [dict get $bank_span $bank] 1] + [lindex [dict get $bank_span $next] 0]) / 2 }]
}

# CLOCK GATES BY REGION
# A gate whose registers lie in several regions gets a copy in each further region that
# holds SCB_GATE_COPY_MIN of them or more, placed among them. The copy takes the same
# inputs, so the registers see the same enable. One gate of the AXI unit had 512
# registers spread over the whole length, and its tree set the latency of every branch.
proc region_of { x } {
  set region 0
  foreach cut $::scb_cuts {
    if { $x > $cut } {
      incr region
    }
  }
  return $region
}
set ::scb_cuts $cuts
lassign [port_net_and_y core_clk] core_net trunk_y
set copies 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] != $core_net } {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [sinks_of $gated_net] {
    dict lappend groups [region_of [lindex [inst_centre [$iterm getInst]] 0]] $iterm
  }
  set home [region_of [lindex [inst_centre $gate] 0]]
  dict for { region sinks } $groups {
    if { $region == $home || [llength $sinks] < $::env(SCB_GATE_COPY_MIN) } {
      continue
    }
    set name "clock_gate_copy_$copies"
    incr copies
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    move_sinks $sinks $copy_net
    lassign [clear_of_macros {*}[centroid $sinks]] x y
    $copy setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $copy setPlacementStatus PLACED
  }
}
utl::info FLW 936 "Copied clock gates into $copies further regions."

# CORE CLOCK TRUNK
# West pin, along the band to the middle of the length, then a balanced split to
# the two bank pairs and to the four banks. Every tap drives the sinks of its region.
set region_sinks [dict create 0 {} 1 {} 2 {} 3 {}]
foreach iterm [sinks_of $core_net] {
  dict lappend region_sinks [region_of [lindex [inst_centre [$iterm getInst]] 0]] $iterm
}
foreach region {0 1 2 3} {
  set tap($region) [clear_of_macros {*}[centroid [dict get $region_sinks $region]]]
}
set pair_x(0) [expr { ([lindex $tap(0) 0] + [lindex $tap(1) 0]) / 2 }]
set pair_x(1) [expr { ([lindex $tap(2) 0] + [lindex $tap(3) 0]) / 2 }]
set root_x [expr { ($pair_x(0) + $pair_x(1)) / 2 }]
set core_x [microns [[$block getCoreArea] xMin]]

set root_net [run_to $core_net $core_x $trunk_y $root_x $trunk_y $step]
set tap_nets {}
foreach pair {0 1} {
  set pair_net [run_to $root_net $root_x $trunk_y $pair_x($pair) $trunk_y $step]
  foreach region [list [expr { 2 * $pair }] [expr { 2 * $pair + 1 }]] {
    lassign $tap($region) x y
    set net [run_to $pair_net $pair_x($pair) $trunk_y $x $trunk_y $step]
    set net [run_to $net $x $trunk_y $x $y $step]
    move_sinks [dict get $region_sinks $region] $net
    lappend tap_nets [$net getName]
    dict set ::scb_taps clock_trunk_[expr { $::scb_trunk_count - 1 }] core_clk
    utl::info FLW 931 [format "core_clk tap %d at (%.1f, %.1f) um drives %d sinks." \
      $region $x $y [llength [dict get $region_sinks $region]]]
  }
}

# FABRIC CLOCK TRUNK
# Its own run from the west pin to the middle of its sinks in the AXI gap
lassign [port_net_and_y fabric_clk] fabric_net fabric_y
set fabric_sinks [sinks_of $fabric_net]
lassign [clear_of_macros {*}[centroid $fabric_sinks]] x y
set net [run_to $fabric_net $core_x $fabric_y $x $fabric_y $step]
set net [run_to $net $x $fabric_y $x $y $step]
move_sinks $fabric_sinks $net
lappend tap_nets [$net getName]
dict set ::scb_taps clock_trunk_[expr { $::scb_trunk_count - 1 }] fabric_clk
utl::info FLW 932 [format "fabric_clk tap at (%.1f, %.1f) um drives %d sinks." $x $y [llength $fabric_sinks]]
utl::info FLW 933 "Clock trunks have $::scb_trunk_count buffers of $trunk_cell."

# TRUNK RULES
# Double width and spacing, and the trunk kept on M6 and M7 where the router takes a layer range
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $::scb_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  foreach iterm [$net getITerms] {
    set_dont_touch [[$iterm getInst] getName]
  }
}
set_dont_touch [lmap net $::scb_trunk_nets { $net getName }]
set layer_hook $::env(SCB_TOOL_HOOKS)/net_layers.tcl
if { [file exists $layer_hook] } {
  source $layer_hook
}
if { [llength [info commands scb_net_layers]] } {
  scb_net_layers M6-M7 [lmap net $::scb_trunk_nets { $net getName }]
} else {
  utl::warn FLW 934 "No layer range for the clock trunk: the router picks its layers."
}

# GATED BRANCHES
# A net behind a clock gate gets a tree only if it is listed with the taps
set gated_nets {}
set macro_gate_names [lmap entry $::scb_macro_gates { lindex $entry 0 }]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $macro_gate_names [$inst getName]] < 0 } {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

set ::env(CTS_ARGS) [list -clk_nets [concat $gated_nets $tap_nets] -max_skew $::env(SCB_CTS_MAX_SKEW)]
utl::info FLW 935 "Tree builder runs on [llength $gated_nets] gated nets and [llength $tap_nets] taps."
