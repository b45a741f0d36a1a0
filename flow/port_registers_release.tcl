# PORT REGISTERS RELEASED
# Held through global placement only, so that legalization and repair may still move them
foreach inst $::port_registers_held {
  $inst setPlacementStatus PLACED
}
utl::info FLW 912 "Released [llength $::port_registers_held] port input registers."
