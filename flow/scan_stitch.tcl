# SCAN STITCH
# All pins are fixed, so the flow skips its first global placement. A quick wirelength-driven
# run here gives every flop a place, and the chains are stitched by those places.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock root of a net, through buffers, inverters and clock gates
proc clock_root { net } {
  set seen 0
  while { $net != "NULL" && $seen < 64 } {
    incr seen
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } { return [$bterm getName] }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver == "NULL" } { return "" }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set pin [[$iterm getMTerm] getName]
      if { $pin == "CLK" || $next == "NULL" } { set next [$iterm getNet] }
    }
    set net $next
  }
  return ""
}

# SCAN FLOPS BY DOMAIN
set domains [dict create core_clk {} fabric_clk {}]
set roots [dict create]
set lost {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if { $si == "NULL" || ![string match SDF* [[$inst getMaster] getName]] } { continue }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if { ![dict exists $roots $key] } {
    dict set roots $key [clock_root $clock_net]
  }
  set root [dict get $roots $key]
  if { ![dict exists $domains $root] } {
    lappend lost [$inst getName]
    continue
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst \
    [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}
if { [llength $lost] > 0 } {
  utl::error FLW 930 "[llength $lost] scan flops are on no known clock, for example [lindex $lost 0]."
}

# Serpentine through one chain's flops, from the top lane down
proc serpentine { flops } {
  set count [llength $flops]
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width [expr { max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) }]
  set height [expr { max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
  set lanes [expr { max(1, round(sqrt($count * $height / $width))) }]
  set per_lane [expr { int(ceil($count / double($lanes))) }]
  set by_y [lsort -real -decreasing -index 2 $flops]
  set order {}
  for { set lane 0 } { $lane * $per_lane < $count } { incr lane } {
    set part [lrange $by_y [expr { $lane * $per_lane }] [expr { ($lane + 1) * $per_lane - 1 }]]
    if { $lane % 2 } {
      lappend order {*}[lsort -real -decreasing -index 1 $part]
    } else {
      lappend order {*}[lsort -real -increasing -index 1 $part]
    }
  }
  return [lmap flop $order { lindex $flop 0 }]
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 931 "Port $name is missing."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes a net that drives nothing, with the buffers and tie cells that fed only it
proc prune { net } {
  if { [llength [$net getBTerms]] > 0 } { return }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { return }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if { ![regexp {^(BUF|TIE|INV)} [[$inst getMaster] getName]] } { continue }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { prune $input }
  }
}

# Frees a scan output from the tie logic of the RTL
proc free_output { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net != "NULL" } {
    $bterm disconnect
    prune $net
  }
  return $bterm
}

# A flop that captures from the other clock, through logic or directly, may be a
# synchronizer's first stage even where its name does not say so
proc captures_across { inst root } {
  set queue [list [[$inst findITerm D] getNet]]
  set seen {}
  while { [llength $queue] > 0 && [llength $seen] < 400 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net == "NULL" || [lsearch -exact $seen $net] >= 0 } { continue }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } { continue }
      set driver [$iterm getInst]
      set clock [$driver findITerm CLK]
      if { $clock != "NULL" && [regexp {^(SDF|DFF)} [[$driver getMaster] getName]] } {
        if { [clock_root [$clock getNet]] != $root } { return 1 }
        continue
      }
      foreach input [$driver getITerms] {
        if { [$input isInputSignal] } { lappend queue [$input getNet] }
      }
    }
  }
  return 0
}

proc may_not_end { inst root } {
  return [expr { [string match -nocase *sync* [$inst getName]] || [captures_across $inst $root] }]
}

# CHAINS
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-11s %7s  %s" chain domain flops "first ... last"]
set first_port 0
foreach { root chains } [list core_clk $::env(SCB_CORE_CHAINS) fabric_clk $::env(SCB_FABRIC_CHAINS)] {
  set flops [lsort -real -index 1 [dict get $domains $root]]
  set count [llength $flops]
  set longest [expr { int(ceil($count / double($chains))) }]
  if { $longest > $::env(SCB_CHAIN_MAX) } {
    utl::error FLW 932 "$count $root flops need chains of $longest, over $::env(SCB_CHAIN_MAX)."
  }

  # Equal shares in slices from west to east, the longer chains first
  set start 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set length [expr { $count / $chains + ($chain < $count % $chains ? 1 : 0) }]
    set members [serpentine [lrange $flops $start [expr { $start + $length - 1 }]]]
    incr start $length

    # A synchronizer's first stage must not end a chain, so the last other flop is moved to the end
    if { [may_not_end [lindex $members end] $root] } {
      for { set i [expr { $length - 2 }] } { $i >= 0 } { incr i -1 } {
        if { ![may_not_end [lindex $members $i] $root] } { break }
      }
      if { $i < 0 } {
        utl::error FLW 933 "Chain [expr { $first_port + $chain }] holds only synchronizer flops."
      }
      set moved [lindex $members $i]
      set members [lreplace $members $i $i]
      lappend members $moved
    }

    set port [expr { $first_port + $chain }]
    set previous [port_net $block "scan_in\[$port\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }

    # SDFH has only QN and the data inverts at every flop, so an odd chain gets an inverter at its end
    set out_port [free_output $block "scan_out\[$port\]"]
    set last [lindex $members end]
    if { $length % 2 } {
      regexp {_ASAP7_75t_(\w+)$} [[$last getMaster] getName] -> vt
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_$vt] "scan_out_inv_$port"]
      $inverter setLocation {*}[$last getLocation]
      $inverter setPlacementStatus PLACED
      [$inverter findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_out_$port"]
      [$inverter findITerm Y] connect $previous
    }
    $out_port connect $previous

    puts $report [format "%-6d %-11s %7d  %s ... %s" $port $root $length \
      [[lindex $members 0] getName] [$last getName]]
  }
  incr first_port $chains
}
close $report
puts "Scan stitch: [dict size $domains] domains, chains in $::env(REPORTS_DIR)/scan_chains.rpt"
