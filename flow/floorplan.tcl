# OUTLINE
# The outline was fixed at RTL freeze from that netlist at 53% (doc/plan.rst) and stays
# for every later netlist. The area below is only reported against it.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area, with every flop counted at its scan twin
set macro_area 0.0
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if { $twin != "NULL" } {
      set master $twin
      incr flops
    }
  }
  set area [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set core_width $::env(SCB_CORE_WIDTH)
set core_height $::env(SCB_CORE_HEIGHT)
set margin $::env(SCB_CORE_MARGIN)

# A later revision reads the outline, rows, tracks, pins and macro places from A0's
# floorplan (FLOORPLAN_DEF) instead
if { ![env_var_exists_and_non_empty FLOORPLAN_DEF] } {
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
    [expr { 2 * $margin + $core_width }] [expr { 2 * $margin + $core_height }]]
}

puts [format "Outline: macros %.0f um2, cells %.0f um2 (%d flops at scan area)" $macro_area $cell_area $flops]
puts [format "Outline: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr { 100.0 * ($macro_area + $cell_area) / ($core_width * $core_height) }]]
