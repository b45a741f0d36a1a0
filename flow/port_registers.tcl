# PORT REGISTERS UNDER THEIR PINS
# Each port's input registers are packed into the top rows under that port's pins and held
# there through global placement, so that the 330 ps input budget is spent on the wire from
# the pin to its register, and the way to the crossbar falls to register-to-register paths.
# The registers are found by query: every register that an input of the port fans out to.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_uy [$core yMax]
set depth [expr { round($::env(SCB_PORT_REGISTER_DEPTH) * $dbu) }]
set margin [expr { round($::env(SCB_PORT_REGISTER_MARGIN) * $dbu) }]
set spread $::env(SCB_PORT_REGISTER_SPREAD)

# Rows of the band, from the top down
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $core_uy - $depth } {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -decreasing -index 0 $rows]

# Fixed cells in the band, which the packing steps over
set taken {}
foreach inst [$block getInsts] {
  if { ![$inst isFixed] } { continue }
  set box [$inst getBBox]
  if { [$box yMax] > $core_uy - $depth } {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps { x y width height taken } {
  foreach box $taken {
    lassign $box lx ly ux uy
    if { $x < $ux && $x + $width > $lx && $y < $uy && $y + $height > $ly } {
      return 1
    }
  }
  return 0
}

# Registers found by walking forward from the pins through logic, up to a few cells deep.
# A register is a cell with a CLK pin, other than a clock gate.
proc reached_registers { bterm seen_name } {
  upvar $seen_name seen
  set nets [list [$bterm getNet]]
  set registers {}
  for { set level 0 } { $level < 8 && [llength $nets] } { incr level } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } { continue }
        set inst [$iterm getInst]
        set name [$inst getName]
        if { [dict exists $seen $name] } { continue }
        dict set seen $name 1
        set master [$inst getMaster]
        if { [$master isBlock] } { continue }
        if { [$master findMTerm CLK] != "NULL" } {
          if { ![string match ICG* [$master getName]] } {
            lappend registers $inst
          }
          continue
        }
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

set held {}
for { set port 0 } { $port < 16 } { incr port } {
  set names [list "req_valid\[$port\]"]
  for { set bit [expr { 40 * $port }] } { $bit < 40 * ($port + 1) } { incr bit } {
    lappend names "req_addr\[$bit\]"
  }
  for { set bit [expr { 8 * $port }] } { $bit < 8 * ($port + 1) } { incr bit } {
    lappend names "req_id\[$bit\]"
  }

  # Slot of all the port's pins
  set slot_names [concat $names [list "req_ready\[$port\]" "resp_valid\[$port\]"] \
    [lmap bit [lrange [lsort -integer [concat {*}[lmap b {0 1 2 3 4 5 6 7} { expr { 8 * $port + $b } }]]] 0 end] { format {resp_id[%d]} $bit }] \
    [list "resp_data\[[expr { 64 * $port }]\]" "resp_data\[[expr { 64 * $port + 63 }]\]"]]
  set slot_lx 1e12
  set slot_ux -1e12
  foreach name $slot_names {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set slot_lx [expr { min($slot_lx, [$box xMin]) }]
    set slot_ux [expr { max($slot_ux, [$box xMax]) }]
  }
  set slot_lx [expr { max([$core xMin], $slot_lx - $margin) }]
  set slot_ux [expr { min([$core xMax], $slot_ux + $margin) }]

  # Registers that the port's inputs reach through logic, in the order of their pins
  set seen [dict create]
  set found {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    set pin_x [[$bterm getBBox] xMin]
    foreach inst [reached_registers $bterm seen] {
      lappend found [list $pin_x [$inst getName] $inst]
    }
  }
  set registers [lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }]

  # Pack left to right, row by row
  set placed 0
  set row_index 0
  set x $slot_lx
  foreach inst $registers {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    while { $row_index < [llength $rows] } {
      lassign [lindex $rows $row_index] y row
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set x [expr { $origin + int(ceil(($x - $origin) / double($site))) * $site }]
      if { $x + $width > $slot_ux } {
        incr row_index
        set x $slot_lx
        continue
      }
      if { [overlaps $x $y $width $height $taken] } {
        set x [expr { $x + $site }]
        continue
      }
      break
    }
    if { $row_index >= [llength $rows] } {
      utl::error FLW 910 "Port $port has [llength $registers] input registers, more than its slot's top rows hold."
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    set x [expr { $x + $width * (1 + $spread) }]
    incr placed
  }
  utl::info FLW 911 "Port $port: $placed input registers under its pins, [expr { $row_index + 1 }] rows."
}
set ::port_registers_held $held
