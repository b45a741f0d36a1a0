# TREE BALANCE
# The tree builder balances each tap net and each gated net on its own, so the
# branches of one clock end up far apart. Every branch is brought to the latest one
# here: a clock gate first takes its clock from the level of its tap tree that suits it
# best, and then early branches get delay buffers at their root. Latencies are late
# arrivals at the slow corner, one register a leaf net.
set block [ord::get_db_block]
set tolerance $::env(SCB_BALANCE_TOLERANCE)
set ::scb_balance_count 0

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc sta_pin { inst pin } {
  return [get_pins "[string map {\\ ""} [$inst getName]]/$pin"]
}

proc late_arrival { inst pin } {
  return [get_property [sta_pin $inst $pin] arrival_max_rise]
}

# The tap buffer or clock gate at the top of a leaf net's branch
proc branch_root { net } {
  while { 1 } {
    set inst [driver_of $net]
    if { $inst == "NULL" } {
      return ""
    }
    if { [dict exists $::scb_taps [$inst getName]] || [is_gate $inst] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc clock_of { root } {
  if { [dict exists $::scb_taps $root] } {
    return [dict get $::scb_taps $root]
  }
  set gate [[ord::get_db_block] findInst $root]
  return [dict get $::scb_taps [branch_root [[$gate findITerm CLK] getNet]]]
}

proc measure_branches { } {
  estimate_parasitics -placement
  set samples [dict create]
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set root [branch_root $net]
    if { $root != "" } {
      dict lappend samples $root [late_arrival $inst CLK]
    }
  }
  set latency [dict create]
  dict for { root values } $samples {
    dict set latency $root [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  }
  return $latency
}

proc add_delay { driver_net loads x y cell } {
  set block [ord::get_db_block]
  set name "clock_balance_$::scb_balance_count"
  incr ::scb_balance_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# GATES UP TO THE TAP
# A gate that is late behind a leaf takes its clock from the tap net itself, so that
# delay added ahead of the tap's own tree later does not reach it.
set latency [measure_branches]
foreach clock {core_clk fabric_clk} {
  set free_target($clock) 0.0
}
dict for { root late } $latency {
  if { [dict exists $::scb_taps $root] } {
    set clock [dict get $::scb_taps $root]
    set free_target($clock) [expr { max($free_target($clock), $late) }]
  }
}
set moved 0
dict for { root late } $latency {
  if { [dict exists $::scb_taps $root] || $late - $free_target([clock_of $root]) <= $tolerance } {
    continue
  }
  set clock_pin [[$block findInst $root] findITerm CLK]
  set tap [$block findInst [branch_root [$clock_pin getNet]]]
  $clock_pin disconnect
  $clock_pin connect [[$tap findITerm Y] getNet]
  incr moved
}
utl::info FLW 941 "Moved $moved clock gates up to their tap nets."

# DELAY AT EARLY ROOTS
# Taps first and then gates, each to the latest branch of its clock. A delay buffer adds
# 12 to 20 ps at the slow corner, so a round adds one for every SCB_BALANCE_STEP ps that
# is still missing and then times the tree again.
set latency [measure_branches]
dict for { root late } $latency {
  set clock [clock_of $root]
  if { ![info exists target($clock)] || $late > $target($clock) } {
    set target($clock) $late
  }
}
foreach kind {tap gate} {
  for { set round 1 } { $round <= $::env(SCB_BALANCE_ROUNDS) } { incr round } {
    set added 0
    dict for { root late } $latency {
      set is_tap [dict exists $::scb_taps $root]
      set missing [expr { $target([clock_of $root]) - $late }]
      if { ($kind == "tap") != $is_tap || $missing <= $tolerance } {
        continue
      }
      set inst [$block findInst $root]
      lassign [$inst getLocation] x y
      set count [expr { max(1, int($missing / $::env(SCB_BALANCE_STEP))) }]
      for { set i 0 } { $i < $count } { incr i } {
        if { $is_tap } {
          set tap_net [[$inst findITerm Y] getNet]
          set loads {}
          foreach iterm [$tap_net getITerms] {
            if { [$iterm isInputSignal] && ![is_gate [$iterm getInst]] } {
              lappend loads $iterm
            }
          }
          add_delay $tap_net $loads $x $y $::env(SCB_TRUNK_CELL)
        } else {
          set clock_pin [$inst findITerm CLK]
          add_delay [$clock_pin getNet] [list $clock_pin] $x $y $::env(SCB_GATE_DELAY_CELL)
        }
      }
      incr added
    }
    if { !$added } {
      break
    }
    set latency [measure_branches]
  }
}

# Kept through the repairs, which would otherwise take them out again
for { set i 0 } { $i < $::scb_balance_count } { incr i } {
  set_dont_touch clock_balance_$i
}

utl::info FLW 943 "Added $::scb_balance_count delay buffers."
foreach clock {core_clk fabric_clk} {
  set low ""
  set high ""
  dict for { root late } $latency {
    if { [clock_of $root] != $clock } {
      continue
    }
    if { $low == "" || $late < $low } { set low $late }
    if { $high == "" || $late > $high } { set high $late }
  }
  utl::info FLW 942 [format "%s branches at %.1f to %.1f ps at the slow corner." $clock $low $high]
}
