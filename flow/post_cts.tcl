source [file join [file dirname [info script]] clock_balance.tcl]

# MACRO CLOCK PINS
# Each macro gets a buffer of its own on the net above the leaf of the nearest ungated
# register, so that it is clocked with the registers around it. A macro clock pin is
# 25 fF, as much as a whole leaf of registers, and hung on a leaf it made that leaf
# late by up to 150 ps at the slow corner. The data SRAMs hang one level higher still:
# their inputs need 50 ps of hold, which took four or five buffers a pin in the
# channels, and their read data has over 200 ps to spare.
set block [ord::get_db_block]

proc clock_source { net } {
  if { [info exists ::scb_net_source([$net getName])] } {
    return $::scb_net_source([$net getName])
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set source [$bterm getName]
    }
  }
  if { $source == "" } {
    set driver [driver_of $net]
    if { $driver != "NULL" && [regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]] } {
      set source [clock_source [[$driver findITerm A] getNet]]
    } elseif { $driver != "NULL" } {
      set source "gated"
    }
  }
  set ::scb_net_source([$net getName]) $source
  return $source
}

proc pin_xy { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if { $net != "NULL" } {
    dict lappend leaves [clock_source $net] [list {*}[pin_xy $clock_pin] $net]
  }
}

set macro_pins [dict create]
foreach entry $::scb_macro_clock_pins {
  lassign $entry inst_name pin_name source
  dict lappend macro_pins $inst_name [list $pin_name $source]
}

# A join: the pins that its buffer drives, their clock, and the macro and clock pin that
# place the buffer and judge its arrival. A gated macro is joined through its gate.
set joins {}
dict for { inst_name pins } $macro_pins {
  set inst [$block findInst $inst_name]
  set loads [lmap pin $pins { $inst findITerm [lindex $pin 0] }]
  lappend joins [list $loads [lindex $pins 0 1] $inst [lindex $pins 0 0]]
}
foreach entry $::scb_macro_gates {
  lassign $entry gate_name source inst_name pin_name
  lappend joins [list [list [[$block findInst $gate_name] findITerm CLK]] $source [$block findInst $inst_name] $pin_name]
}

set count 0
set macro_buffers [dict create]
foreach join $joins {
  lassign $join loads source inst pin_name
  lassign [pin_xy [$inst findITerm $pin_name]] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $source] {
    lassign $leaf leaf_x leaf_y net
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set parent [[[driver_of $best] findITerm A] getNet]
  if { [lsearch -exact $::env(SCB_EARLY_CLOCK_MACROS) [[$inst getMaster] getName]] >= 0 } {
    set parent [[[driver_of $parent] findITerm A] getNet]
  }
  set name "clock_macro_$count"
  incr count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCB_MACRO_CLOCK_CELL)] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  $buffer setLocation [expr { round($x) }] [expr { round($y) }]
  $buffer setPlacementStatus PLACED
  dict set macro_buffers $name [list $inst $pin_name]
}
utl::info FLW 940 "Joined [dict size $macro_pins] macros and [llength $::scb_macro_gates] macro clock gates to the register tree."

# A macro clocked later than the mean of the register branches of its clock takes its
# buffer's input one level further up the tree, as long as that brings it nearer the
# mean. The register files drive two 25 fF pins from one buffer and came 50 to 70 ps
# late at the slow corner. A level is 25 to 35 ps, and a move past the mean cost their
# read address 47 ps of setup.
set branch_sum 0.0
set branch_count 0
dict for { root late } [measure_branches] {
  if { [clock_of $root] == "core_clk" } {
    set branch_sum [expr { $branch_sum + $late }]
    incr branch_count
  }
}
set reference [expr { $branch_sum / $branch_count }]
set settled {}
for { set round 1 } { $round <= 3 } { incr round } {
  set moves {}
  dict for { name entry } $macro_buffers {
    set offset [expr { [late_arrival {*}$entry] - $reference }]
    if { $offset <= $tolerance || [lsearch -exact $settled $name] >= 0 } {
      continue
    }
    set input [[$block findInst $name] findITerm A]
    set driver [driver_of [$input getNet]]
    if { $driver == "NULL" || [is_gate $driver] || [regexp {^clock_(trunk|balance)_} [$driver getName]] } {
      continue
    }
    lappend moves [list $name [$input getNet] $offset]
    $input disconnect
    $input connect [[$driver findITerm A] getNet]
  }
  if { ![llength $moves] } {
    break
  }
  estimate_parasitics -placement
  foreach move $moves {
    lassign $move name previous offset
    if { abs([late_arrival {*}[dict get $macro_buffers $name]] - $reference) > abs($offset) } {
      set input [[$block findInst $name] findITerm A]
      $input disconnect
      $input connect $previous
      lappend settled $name
    }
  }
  estimate_parasitics -placement
}
set offsets {}
dict for { name entry } $macro_buffers {
  set_dont_touch $name
  lappend offsets [expr { [late_arrival {*}$entry] - $reference }]
}
utl::info FLW 944 [format "Macro clocks %+.1f to %+.1f ps from the mean register branch at the slow corner." \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# Gates are kept as sized, and their own clock inputs are reported too
if { [llength $::scb_macro_gates] } {
  set offsets {}
  foreach entry $::scb_macro_gates {
    set gate [$block findInst [lindex $entry 0]]
    set_dont_touch [get_cells [string map {\\ ""} [$gate getName]]]
    lappend offsets [expr { [late_arrival $gate CLK] - $reference }]
  }
  utl::info FLW 945 [format "Macro clock gates %+.1f to %+.1f ps from the mean register branch at the slow corner." \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# CORE RESET SPINE
source [file join [file dirname [info script]] reset_spine.tcl]

# SCAN ORDER BY CLOCK LEAF
if { [info exists ::env(SCB_SCAN_REORDER)] && $::env(SCB_SCAN_REORDER) } {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

# TIMING WITH THE TREE
# Port budgets count from the mean register arrival, which exists only now
set ::clock_tree_built 1
source $::env(SCB_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

set repair_hook $::env(SCB_TOOL_HOOKS)/repair.tcl
if { [file exists $repair_hook] } {
  source $repair_hook
  scb_repair_settings
}
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
