# CORE RESET SPINE
# core_rst_n gates req_ready and resp_valid at every port within the cycle, and the
# repair of the placement buffered it on the lower layers, 80 to 100 ps too slow to the
# east end. Its buffers are taken out and replaced by a spine of inverters on M6 at the
# height of the port gates, with the gates of output ports moved to the ports' buffers.
# Spine, port taps and port gates are kept from later repair. The other taps are not,
# so that hold repair can reach the registers near the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spine_microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc spine_centre { inst } {
  set box [$inst getBBox]
  return [list [spine_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [spine_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

set spine_pin [$block findBTerm core_rst_n]
if { $spine_pin == "NULL" } {
  utl::error FLW 960 "No core_rst_n port."
}
set spine_pin_net [$spine_pin getNet]
set spine_pin_box [[lindex [$spine_pin getBPins] 0] getBBox]
set spine_pin_x [spine_microns [expr { ([$spine_pin_box xMin] + [$spine_pin_box xMax]) / 2 }]]
set spine_pin_y [spine_microns [expr { ([$spine_pin_box yMin] + [$spine_pin_box yMax]) / 2 }]]

# The net and every buffer and inverter under it, those of the netlist too: a net behind
# them carries the reset alone, in one polarity or the other, and the repair of the
# placement keeps or replaces the netlist's own inverter depending on its timing.
proc spine_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
set spine_sinks {}
set spine_buffers {}
set spine_nets [list [list $spine_pin_net 0]]
while { [llength $spine_nets] } {
  lassign [lindex $spine_nets 0] net inverted
  set spine_nets [lrange $spine_nets 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [spine_repeater $inst] } {
      lappend spine_buffers $inst
      set flip [regexp {^INV} [[$inst getMaster] getName]]
      lappend spine_nets [list [[$inst findITerm Y] getNet] [expr { $inverted ^ $flip }]]
    } else {
      lappend spine_sinks [list $iterm $inverted]
    }
  }
}
foreach inst $spine_buffers {
  set spine_output [[$inst findITerm Y] getNet]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  if { [llength [$spine_output getITerms]] == 0 && [llength [$spine_output getBTerms]] == 0 } {
    odb::dbNet_destroy $spine_output
  }
}
foreach entry $spine_sinks {
  [lindex $entry 0] disconnect
}
utl::info FLW 961 "core_rst_n: [llength $spine_buffers] buffers and inverters taken out, [llength $spine_sinks] sinks."

# PORT GATES
# A sink that gates an output port (req_ready, resp_valid) through the repair's
# repeaters moves to the port's buffer, and those repeaters go, so that the reset goes
# the length of the slice on the spine and not on the gate's output. Where the gate
# also drives logic inside, a copy of it serves the port. The gate's other input, from
# a register, has the slack for the longer wire.
proc spine_port_chain { net } {
  # The port that a net reaches through repeaters alone, and the repeaters on the way
  if { [llength [$net getBTerms]] } {
    return [list $net {}]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![spine_repeater $inst] } {
      continue
    }
    set found [spine_port_chain [[$inst findITerm Y] getNet]]
    if { [llength $found] } {
      lassign $found port_net chain
      return [list $port_net [linsert $chain 0 $inst]]
    }
  }
  return {}
}

set spine_port_sinks {}
set spine_other_sinks {}
set spine_copies 0
foreach entry $spine_sinks {
  lassign $entry iterm inverted
  set inst [$iterm getInst]
  set output [$inst findITerm Y]
  set found [expr { $output == "NULL" || [$output getNet] == "NULL" ? {} : [spine_port_chain [$output getNet]] }]
  if { ![llength $found] || ![llength [lindex $found 1]] } {
    lappend spine_other_sinks $entry
    continue
  }
  lassign $found port_net chain
  set port_buffer [lindex $chain end]
  set removed [lrange $chain 0 end-1]
  set flips 0
  foreach cell $removed {
    incr flips [regexp {^INV} [[$cell getMaster] getName]]
  }
  if { $flips % 2 } {
    # An odd chain keeps its last inverter as the port's driver
    set port_buffer [lindex $removed end]
    set removed [lrange $removed 0 end-1]
  }
  # The first repeater of the chain hangs on the gate's output. If that output has
  # other loads, a copy of the gate drives the port alone.
  set gate_net [$output getNet]
  set others 0
  foreach load [$gate_net getITerms] {
    if { [$load isInputSignal] && [$load getInst] != [lindex $chain 0] } {
      incr others
    }
  }

  # A repeater on the way that also drives logic inside is kept for that logic, and the
  # copy drives the port. Taken out, it left that logic on an undriven net.
  set branches 0
  set path [concat $removed [list $port_buffer]]
  for { set i 0 } { $i < [llength $removed] } { incr i } {
    foreach load [[[[lindex $removed $i] findITerm Y] getNet] getITerms] {
      if { [$load isInputSignal] && [$load getInst] != [lindex $path [expr { $i + 1 }]] } {
        incr branches
      }
    }
  }
  if { $branches } {
    set kept $removed
    set removed {}
  }

  if { $others || $branches || [llength [$gate_net getBTerms]] } {
    set copy_name "reset_spine_gate_$spine_copies"
    incr spine_copies
    set copy [odb::dbInst_create [ord::get_db_block] [$inst getMaster] $copy_name]
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
        [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
    }
    set gate_net [odb::dbNet_create [ord::get_db_block] "${copy_name}_net"]
    [$copy findITerm Y] connect $gate_net
    if { !$branches } {
      [[lindex $chain 0] findITerm A] disconnect
    }
    lappend spine_other_sinks $entry
    set inst $copy
    set iterm [$copy findITerm [[$iterm getMTerm] getName]]
  } else {
    [[lindex $chain 0] findITerm A] disconnect
  }
  foreach cell $removed {
    set cell_output [[$cell findITerm Y] getNet]
    foreach pin [$cell getITerms] {
      $pin disconnect
    }
    odb::dbInst_destroy $cell
    if { [llength [$cell_output getITerms]] == 0 && [llength [$cell_output getBTerms]] == 0 } {
      odb::dbNet_destroy $cell_output
    }
  }
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $gate_net

  # Kept repeaters at the end of the chain that now drive nothing go
  if { $branches } {
    foreach cell [lreverse $kept] {
      set cell_output [[$cell findITerm Y] getNet]
      if { [llength [$cell_output getITerms]] > 1 || [llength [$cell_output getBTerms]] } {
        break
      }
      foreach pin [$cell getITerms] {
        $pin disconnect
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $cell_output
    }
  }
  lassign [$port_buffer getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend spine_port_sinks [list $iterm $inverted]
}
utl::info FLW 964 "core_rst_n: [llength $spine_port_sinks] port gates moved to their ports' buffers, $spine_copies of them copies."

# SPINE
# The spine runs at the median height of the port gates, from the pin to the farthest
# sink, in equal steps of at most SCB_RESET_STEP. Its first repeater stands beside the
# pin, so that the pin's driver sees a short wire, and its last one above the farthest sink.
set spine_heights {}
set spine_far_x 0.0
set spine_placed {}
foreach kind { port other } {
  foreach entry [set spine_${kind}_sinks] {
    lassign $entry iterm inverted
    lassign [spine_centre [$iterm getInst]] x y
    if { $kind == "port" } {
      lappend spine_heights $y
    }
    set spine_far_x [expr { max($spine_far_x, $x) }]
    lappend spine_placed [list $iterm $x $y $inverted $kind]
  }
}
if { ![llength $spine_heights] } {
  utl::error FLW 965 "core_rst_n gates no output port through the repair's repeaters."
}
set spine_heights [lsort -real $spine_heights]
set spine_y [lindex $spine_heights [expr { [llength $spine_heights] / 2 }]]
set spine_core [$block getCoreArea]
set spine_row_box [[lindex [$block getRows] 0] getBBox]
set spine_row_height [expr { [$spine_row_box yMax] - [$spine_row_box yMin] }]
set spine_west [expr { [spine_microns [$spine_core xMin]] + 2.0 }]
set spine_count [expr { max(1, int(ceil(($spine_far_x - $spine_west) / $::env(SCB_RESET_STEP) - 1e-6))) }]
set spine_pitch [expr { ($spine_far_x - $spine_west) / $spine_count }]
set spine_stations [list [list $spine_west $spine_pin_y]]
for { set i 1 } { $i <= $spine_count } { incr i } {
  lappend spine_stations [list [expr { $spine_west + $i * $spine_pitch }] $spine_y]
}

proc spine_cell { master name input x y } {
  upvar spine_core core spine_row_height row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set row [expr { round(($y * $dbu - [$core yMin]) / double($row_height)) }]
  $inst setLocation [expr { round($x * $dbu) - [$master getWidth] / 2 }] [expr { [$core yMin] + $row * $row_height }]
  $inst setPlacementStatus PLACED
  return $net
}

set ::scb_reset_spine_nets [list [$spine_pin_net getName]]
set spine_net $spine_pin_net
set spine_station_nets {}
set spine_index 0
foreach spine_station $spine_stations {
  lassign $spine_station x y
  # The pin's driver sees the first inverter, which is a smaller one
  set cell [expr { $spine_index ? $::env(SCB_RESET_CELL) : $::env(SCB_RESET_FIRST_CELL) }]
  set spine_net [spine_cell $cell "reset_spine_$spine_index" $spine_net $x $y]
  set_dont_touch "reset_spine_$spine_index"
  lappend spine_station_nets $spine_net
  lappend ::scb_reset_spine_nets [$spine_net getName]
  incr spine_index
}

# TAPS
# Every sink hangs on a tap, so that the spine drives short branches alone. Gates hung
# straight on the spine loaded its repeaters with up to 42 fF.
proc spine_fast { inst } {
  # Port gates are kept from repair, so they take the fastest threshold at once
  set name [[$inst getMaster] getName]
  if { [regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} fast] } {
    set master [[ord::get_db] findMaster $fast]
    if { $master != "NULL" } {
      $inst swapMaster $master
    }
  }
}

set spine_taps [dict create]
foreach entry $spine_placed {
  lassign $entry iterm x y inverted kind
  # Repeaters are inverters, so the spine's polarity alternates from one to the next.
  # A port gate takes the nearest repeater, through an inverter tap or a buffer tap
  # as its polarity needs. Other sinks all hang on the taps of the first repeater,
  # whose nets repair buffers along the slice, so that the spine carries the port
  # taps alone.
  set spine_station 0
  set spine_best 1e9
  for { set i 0 } { $i < [expr { $kind == "port" ? [llength $spine_stations] : 1 }] } { incr i } {
    set distance [expr { abs($x - [lindex $spine_stations $i 0]) }]
    if { $distance < $spine_best } {
      set spine_best $distance
      set spine_station $i
    }
  }
  if { $kind == "port" } {
    spine_fast [$iterm getInst]
  }
  set flip [expr { $inverted ^ (($spine_station + 1) % 2) }]
  # Port gates share a tap only within SCB_RESET_PORT_SPAN, a port's width or so, so
  # that each tap drives a few gates on short wires
  set cluster [expr { $kind == "port" ? int(floor($x / $::env(SCB_RESET_PORT_SPAN))) : 0 }]
  dict lappend spine_taps [list $spine_station $flip $kind $cluster] [list $iterm $x $y]
}
set spine_tap_count 0
dict for { key entries } $spine_taps {
  lassign $key spine_station flip kind cluster
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    set sum_x [expr { $sum_x + [lindex $entry 1] }]
    set sum_y [expr { $sum_y + [lindex $entry 2] }]
  }
  set name "reset_spine_${spine_station}_[expr { $kind == "port" ? "port$flip" : "tap$flip" }]_$cluster"
  if { $kind == "port" } {
    set master [expr { $flip ? $::env(SCB_RESET_PORT_INVERTER) : $::env(SCB_RESET_PORT_BUFFER) }]
  } else {
    set master [expr { $flip ? $::env(SCB_RESET_INVERTER) : $::env(SCB_RESET_TAP) }]
  }
  # Port taps stand among their gates, the others beside the first repeater
  lassign [lindex $spine_stations $spine_station] station_x station_y
  set tap_x [expr { $kind == "port" ? $sum_x / [llength $entries] : $station_x }]
  set tap_y [expr { $kind == "port" ? $sum_y / [llength $entries] : $station_y }]
  set net [spine_cell $master $name [lindex $spine_station_nets $spine_station] $tap_x $tap_y]
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  if { $kind == "port" } {
    set_dont_touch $name
    set_dont_touch [$net getName]
    foreach entry $entries {
      set_dont_touch [[[lindex $entry 0] getInst] getName]
    }
  }
  incr spine_tap_count
}
set_dont_touch $::scb_reset_spine_nets

utl::info FLW 962 [format "core_rst_n: %d repeaters (%s) %.1f um apart from x = %.1f to %.1f um at y = %.1f um, %d taps." \
  [llength $spine_stations] $::env(SCB_RESET_CELL) $spine_pitch $spine_west $spine_far_x $spine_y $spine_tap_count]
