# SCAN REORDER
# Each chain keeps its flops and its last flop, and is stitched again so that the flops
# of one clock leaf follow each other. Hold on SI is set by the skew between neighbours
# in the chain, and the order from placement changed leaf at most flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The scan inputs that a net reaches, directly or through repeaters
proc scan_inputs { net } {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SI" && [string match SDF* [[$inst getMaster] getName]] } {
        lappend found $iterm
      } elseif { $pin == "A" && [is_repeater $inst] } {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Removes the repeaters that fed only a scan input that has moved away
proc prune { net } {
  if { [llength [$net getBTerms]] > 0 } { return }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { return }
    set driver [$iterm getInst]
  }
  if { $driver == "NULL" || ![is_repeater $driver] } { return }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr ::scb_scan_pruned
  if { $input != "NULL" } { prune $input }
}

proc flop_xy { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2]) }]
}

# Nearest neighbour through flops {inst x y}, from the one nearest to the given point
proc short_path { flops from } {
  set order {}
  set here $from
  while { [llength $flops] > 0 } {
    set best 0
    set best_distance [distance $here [lindex $flops 0]]
    for { set i 1 } { $i < [llength $flops] } { incr i } {
      set d [distance $here [lindex $flops $i]]
      if { $d < $best_distance } {
        set best $i
        set best_distance $d
      }
    }
    set here [lindex $flops $best]
    lappend order $here
    set flops [lreplace $flops $best $best]
  }
  return $order
}

proc leaf_changes { flops } {
  set changes 0
  set length 0.0
  for { set i 1 } { $i < [llength $flops] } { incr i } {
    set previous [lindex $flops [expr { $i - 1 }]]
    set flop [lindex $flops $i]
    if { [lindex $previous 3] != [lindex $flop 3] } { incr changes }
    set length [expr { $length + [distance $previous $flop] }]
  }
  return [list $changes $length]
}

# WALK THE CHAINS
set ::scb_scan_pruned 0
set chains [expr { $::env(SCB_CORE_CHAINS) + $::env(SCB_FABRIC_CHAINS) }]
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } { incr scan_flops }
}
set walked 0
set chain_flops [dict create]
for { set port 0 } { $port < $chains } { incr port } {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set flops {}
  while { 1 } {
    set inputs [scan_inputs $net]
    if { [llength $inputs] == 0 } { break }
    if { [llength $inputs] > 1 || [llength $flops] > $::env(SCB_CHAIN_MAX) } {
      utl::error FLW 970 "Chain $port branches or loops after [llength $flops] flops."
    }
    set inst [[lindex $inputs 0] getInst]
    lappend flops [list $inst {*}[flop_xy $inst] [[[$inst findITerm CLK] getNet] getName]]
    set net [[$inst findITerm QN] getNet]
  }
  dict set chain_flops $port $flops
  incr walked [llength $flops]
}
if { $walked != $scan_flops } {
  utl::error FLW 971 "The chains hold $walked of $scan_flops scan flops."
}

# ORDER BY LEAF
# The chain's last flop stays last, because the stitch chose it to keep synchronizer first
# stages off the chain's end. The first leaf is the one nearest the chain's old start.
set before_changes 0
set after_changes 0
set before_length 0.0
set after_length 0.0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-11s %7s  %s" chain domain flops "first ... last"]
dict for { port flops } $chain_flops {
  set last [lindex $flops end]
  set leaves [dict create]
  foreach flop [lrange $flops 0 end-1] {
    dict lappend leaves [lindex $flop 3] $flop
  }
  set last_leaf [lindex $last 3]
  set last_group {}
  if { [dict exists $leaves $last_leaf] } {
    set last_group [dict get $leaves $last_leaf]
    dict unset leaves $last_leaf
  }

  # Leaf after leaf, each entered at its flop nearest to where the chain stands
  set order {}
  set here [lindex $flops 0]
  while { [dict size $leaves] > 0 } {
    set best ""
    set best_distance 0
    dict for { leaf group } $leaves {
      foreach flop $group {
        set d [distance $here $flop]
        if { $best == "" || $d < $best_distance } {
          set best $leaf
          set best_distance $d
        }
      }
    }
    set path [short_path [dict get $leaves $best] $here]
    lappend order {*}$path
    set here [lindex $path end]
    dict unset leaves $best
  }
  lappend order {*}[short_path $last_group $here] $last

  lassign [leaf_changes $flops] changes length
  incr before_changes $changes
  set before_length [expr { $before_length + $length }]
  lassign [leaf_changes $order] changes length
  incr after_changes $changes
  set after_length [expr { $after_length + $length }]

  # STITCH AGAIN
  set head [[[lindex $flops 0 0] findITerm SI] getNet]
  set old_nets {}
  foreach flop $order {
    set si [[lindex $flop 0] findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
  }
  set previous $head
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  # A pruned net can take an earlier one with it, so each is looked up again by name
  foreach name $old_nets {
    set net [$block findNet $name]
    if { $net != "NULL" && $name != [$head getName] } { prune $net }
  }

  set domain [expr { $port < $::env(SCB_CORE_CHAINS) ? "core_clk" : "fabric_clk" }]
  puts $report [format "%-6d %-11s %7d  %s ... %s" $port $domain [llength $order] \
    [[lindex $order 0 0] getName] [[lindex $last 0] getName]]
}
close $report

utl::info FLW 972 [format "Scan reorder: %d chains, leaf changes %d before and %d after, chain length %.0f um before and %.0f um after, %d repeaters removed." \
  $chains $before_changes $after_changes $before_length $after_length $::scb_scan_pruned]
