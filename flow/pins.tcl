# PIN PLACEMENT
set block [ord::get_db_block]

# Pins read with A0's floorplan stay where A0 has them
if { [env_var_exists_and_non_empty FLOORPLAN_DEF] } {
  foreach bterm [$block getBTerms] {
    set shapes [$bterm getBPins]
    if { ![llength $shapes] || [[lindex $shapes 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
      utl::error FLW 903 "[$bterm getName] has no place in $::env(FLOORPLAN_DEF)."
    }
  }
  return
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [expr { [$die xMin] / double($dbu) }]
set die_ly [expr { [$die yMin] / double($dbu) }]
set die_ux [expr { [$die xMax] / double($dbu) }]
set die_uy [expr { [$die yMax] / double($dbu) }]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]

proc bus { name msb lsb } {
  set bits {}
  for { set i $lsb } { $i <= $msb } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Track grid of a pin layer, read from the tracks made for the floorplan
proc track_grid { layer_name axis } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $axis == "x" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr { $origin / double($dbu) }] [expr { $step / double($dbu) }]]
}

proc on_track { value grid } {
  lassign $grid origin step
  return [expr { $origin + round(($value - $origin) / $step) * $step }]
}

# Places names evenly from start to end along one edge, each on its own track
proc place_row { names edge layer start end fixed } {
  set count [llength $names]
  set axis [expr { $edge == "north" || $edge == "south" ? "x" : "y" }]
  set grid [track_grid $layer $axis]
  set step [lindex $grid 1]
  set pitch [expr { ($end - $start) / double($count) }]
  set previous -1e9
  set index 0
  foreach name $names {
    set along [on_track [expr { $start + ($index + 0.5) * $pitch }] $grid]
    if { $along < $previous + 2 * $step - 1e-6 } {
      utl::error FLW 902 "Pins on the $edge edge are closer than two $layer tracks at $name."
    }
    set previous $along
    if { $axis == "x" } {
      set size [list 0.024 0.24]
      set location [list $along [expr { $edge == "north" ? $fixed - 0.12 : $fixed + 0.12 }]]
    } else {
      set size [list 0.24 0.024]
      set location [list [expr { $edge == "west" ? $fixed + 0.12 : $fixed - 0.12 }] $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# North edge, one slot a port from the west
set slot [expr { ($core_ux - $core_lx) / 16.0 }]
for { set p 0 } { $p < 16 } { incr p } {
  set names [list "req_valid\[$p\]" "req_ready\[$p\]"]
  lappend names {*}[bus req_addr [expr { 40 * $p + 39 }] [expr { 40 * $p }]]
  lappend names {*}[bus req_id [expr { 8 * $p + 7 }] [expr { 8 * $p }]]
  lappend names "resp_valid\[$p\]"
  lappend names {*}[bus resp_id [expr { 8 * $p + 7 }] [expr { 8 * $p }]]
  lappend names {*}[bus resp_data [expr { 64 * $p + 63 }] [expr { 64 * $p }]]
  set start [expr { $core_lx + $p * $slot }]
  place_row $names north M5 $start [expr { $start + $slot }] $die_uy
}

# South edge, centred in the AXI gap
set names [list axi_arvalid axi_arready]
lappend names {*}[bus axi_araddr 39 0] {*}[bus axi_arid 33 0] {*}[bus axi_arlen 7 0]
lappend names {*}[bus axi_arsize 2 0] {*}[bus axi_arburst 1 0]
lappend names axi_rvalid axi_rready {*}[bus axi_rdata 255 0] {*}[bus axi_rid 33 0]
lappend names {*}[bus axi_rresp 1 0] axi_rlast
set span [expr { [llength $names] * $::env(SCB_AXI_PIN_PITCH) }]
set centre [expr { ($core_lx + $core_ux) / 2.0 }]
place_row $names south M5 [expr { $centre - $span / 2 }] [expr { $centre + $span / 2 }] $die_ly

# West edge, in the band above the macros
set data_height [expr { [[[ord::get_db] findMaster fakeram7_256x256] getHeight] / double($dbu) }]
set band_bottom [expr { $core_ly + $data_height + 2 * $::env(SCB_MACRO_HALO) }]
set names {}
for { set k 35 } { $k >= 18 } { incr k -1 } {
  lappend names "scan_out\[$k\]" "scan_in\[$k\]"
}
lappend names scan_en fabric_rst_n fabric_clk core_clk core_rst_n
for { set k 17 } { $k >= 0 } { incr k -1 } {
  lappend names "scan_out\[$k\]" "scan_in\[$k\]"
}
place_row $names west M4 $band_bottom [expr { $core_uy - 2.0 }] $die_lx
