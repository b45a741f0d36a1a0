# OUTLINE FROM THE NETLIST
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } { break }
}
set row_height [expr { [$site getHeight] / double($dbu) }]
set site_width [expr { [$site getWidth] / double($dbu) }]

proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 901 "Macro master $name is not loaded."
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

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

# Core area at the target utilization, in the target aspect ratio where the rows allow it
set core_area [expr { ($macro_area + $cell_area) / ($::env(SCB_UTILIZATION) / 100.0) }]
lassign [master_size fakeram7_256x256] data_width data_height
set core_height [expr { max($data_height + $::env(SCB_BAND_HEIGHT), sqrt($core_area / $::env(SCB_ASPECT_RATIO))) }]
set core_height [expr { ceil($core_height / $row_height - 1e-6) * $row_height }]

# The macro row and the AXI gap set the least width
lassign [master_size fakeram7_128x64] column_width
set bank_width [expr { 2 * $data_width + $::env(SCB_CHANNEL_WIDTH) + $column_width }]
set row_width [expr { 4 * $bank_width + 2 * $::env(SCB_STRIP_WIDTH) }]
set axi_pins 0
foreach bterm [$block getBTerms] {
  if { [string match axi_* [$bterm getName]] } { incr axi_pins }
}
set axi_gap [expr { max($::env(SCB_AXI_GAP_MIN), \
                        $axi_pins * $::env(SCB_AXI_PIN_PITCH) + 2 * $::env(SCB_MACRO_HALO)) }]
set area_width [expr { $core_area / $core_height }]
set core_width [expr { max($area_width, $row_width + $axi_gap) }]
set core_width [expr { ceil($core_width / $site_width - 1e-6) * $site_width }]

set margin $::env(SCB_CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr { 2 * $margin + $core_width }] [expr { 2 * $margin + $core_height }]]

puts [format "Outline: macros %.0f um2, cells %.0f um2 (%d flops at scan area)" $macro_area $cell_area $flops]
puts [format "Outline: %.0f um2 of core for %s%% utilization, height %.3f for %s:1 or at least %.3f" \
  $core_area $::env(SCB_UTILIZATION) $core_height $::env(SCB_ASPECT_RATIO) [expr { $data_height + $::env(SCB_BAND_HEIGHT) }]]
puts [format "Outline: width %.3f for the area, %.3f for the macro row and a %.1f um AXI gap (%d pins)" \
  $area_width [expr { $row_width + $axi_gap }] $axi_gap $axi_pins]
puts [format "Outline: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr { 100.0 * ($macro_area + $cell_area) / ($core_width * $core_height) }]]
