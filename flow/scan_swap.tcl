# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive. SDFH has extra pins and the master can't be
# swapped in place, so the flop is rebuilt under its own name with the same nets.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [$block findNet scan_en]
if { $scan_en == "NULL" } {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![regexp {^(DFF|DHL|DLL)} $name] } { continue }
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt] } {
    dict incr kept $name
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $twin == "NULL" } {
    utl::error FLW 920 "No scan twin for $name."
  }

  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $inst_name]
  $scan setLocation {*}$location
  foreach { pin net } $connections {
    if { $net != "NULL" } { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}

puts "Scan swap: $swapped flops now scan flops"
dict for { name count } $kept {
  utl::warn FLW 921 "Scan swap: $count $name left without scan"
}
