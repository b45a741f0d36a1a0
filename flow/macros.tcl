# MACRO PLACEMENT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]

# Macros by bank, found by master and the bank index in the instance path
set roles {
  fakeram7_256x256  data  2
  fakeram7_128x64   tag   1
  fakeregfile_32x46 table 2
  fakeregfile_64x64 sub   1
}
set found [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [lsearch -exact {fakeram7_256x256 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64} $master] < 0 } {
    continue
  }
  set path [string map {\\ ""} [$inst getName]]
  if { ![regexp -nocase {bank[^0-9./]*([0-9]+)} $path -> bank] } {
    utl::error FLW 910 "No bank index in the path of macro $path."
  }
  dict lappend found "$bank,$master" $inst
}

proc by_name { a b } {
  return [string compare [$a getName] [$b getName]]
}

foreach bank {0 1 2 3} {
  foreach { master role count } $roles {
    set insts {}
    if { [dict exists $found "$bank,$master"] } {
      set insts [lsort -command by_name [dict get $found "$bank,$master"]]
    }
    if { [llength $insts] != $count } {
      utl::error FLW 911 "Bank $bank has [llength $insts] $master, expected $count."
    }
    set macro($bank,$role) $insts
  }
}

proc width_of { inst } {
  return [expr { [[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc height_of { inst } {
  return [expr { [[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Origins on the M4 track pitch, so that the left-edge pins land on tracks
set ::track_step [expr { [lindex [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridPatternY 0] 2] / double($dbu) }]

proc snap_up { value } {
  set step $::track_step
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

# A macro read with A0's floorplan (FLOORPLAN_DEF) keeps its place, which must be the one
# that the rules below give
proc put { inst x y orientation } {
  if { [env_var_exists_and_non_empty FLOORPLAN_DEF] } {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] at_x at_y
    if { $at_x != round($x * $dbu) || $at_y != round($y * $dbu) || [$inst getOrient] != $orientation } {
      utl::error FLW 920 "[$inst getName] stands at [expr { $at_x / double($dbu) }] [expr { $at_y / double($dbu) }] [$inst getOrient] in A0's floorplan, not at $x $y $orientation."
    }
    return
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Row sizes
set data_width [width_of [lindex $macro(0,data) 0]]
set column_width [width_of $macro(0,tag)]
set channel $::env(SCB_CHANNEL_WIDTH)
set bank_width [expr { 2 * $data_width + $channel + $column_width }]
set pair_width [expr { 2 * $bank_width + $::env(SCB_STRIP_WIDTH) }]

# Column from the south edge, tag SRAM on top
proc stack { bank edge pins_east } {
  upvar macro macro core_ly core_ly
  set y [snap_up $core_ly]
  foreach inst [list $macro($bank,sub) {*}[lreverse $macro($bank,table)] $macro($bank,tag)] {
    if { $pins_east } {
      put $inst $edge $y MY
    } else {
      put $inst [expr { $edge - [width_of $inst] }] $y R0
    }
    # Macros either abut or stand a whole track apart. The 0.032 um left by snapping the
    # 28 um subentry store broke M4 spacing between the two obstructions.
    set top [expr { $y + [height_of $inst] }]
    set y [snap_up $top]
    if { $y - $top > 1e-6 } {
      set y [expr { $y + $::track_step }]
    }
  }
}

# Pair 0/1 stands flush with the west core edge and pair 2/3 with the east, the AXI gap between.
# A trial with the pairs centred under their halves left the rows beside them empty, because the
# logic gathers towards the middle. The west bank of a pair has its pins facing east and the east
# bank is its mirror image, so both columns face the strip and each data pair faces its own channel.
foreach { west east x0 } [list 0 1 $core_lx 2 3 [expr { $core_ux - $pair_width }]] {
  lassign $macro($west,data) data_a data_b
  put $data_a $x0 [snap_up $core_ly] MY
  put $data_b [expr { $x0 + $data_width + $channel }] [snap_up $core_ly] R0
  stack $west [expr { $x0 + 2 * $data_width + $channel }] 1

  set x1 [expr { $x0 + $bank_width + $::env(SCB_STRIP_WIDTH) }]
  lassign $macro($east,data) data_a data_b
  stack $east [expr { $x1 + $column_width }] 0
  put $data_b [expr { $x1 + $column_width }] [snap_up $core_ly] MY
  put $data_a [expr { $x1 + $column_width + $data_width + $channel }] [snap_up $core_ly] R0
}

puts [format "Macro row: pairs %.3f um wide, AXI gap %.3f um" $pair_width \
  [expr { $core_ux - $core_lx - 2 * $pair_width }]]

# CHANNEL MOUTHS
# Global placement keeps out of a strip of the band just above each channel and logic strip,
# where their wiring turns into the band. Filled with cells, these were among the tightest
# places of the first global route. The blockages are soft, so detailed placement may still
# use them. The gaps are taken just above the highest macro bottom, which is that of the tag
# SRAMs at the top of the columns.
set bottoms {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend bottoms [[$inst getBBox] yMin]
  }
}
set probe [expr { [tcl::mathfunc::max {*}$bottoms] + $dbu / 2 }]
set spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] && [$box yMin] < $probe && [$box yMax] > $probe } {
    lappend spans [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set spans [lsort -integer -index 0 $spans]
set depth [expr { round($::env(SCB_MOUTH_DEPTH) * $dbu) }]
set widest [expr { round(($channel + 1) * $dbu) }]
set mouths 0
foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
  lassign $left left_x0 left_x1 left_top
  lassign $right right_x0 right_x1 right_top
  if { $right_x0 <= $left_x1 || $right_x0 - $left_x1 > $widest } {
    continue
  }
  set top [expr { min($left_top, $right_top) }]
  set blockage [odb::dbBlockage_create $block $left_x1 $top $right_x0 [expr { $top + $depth }]]
  $blockage setSoft
  incr mouths
}
puts "Soft blockages over $mouths channel and strip mouths"
