# FAILING ENDPOINTS OF ONE CORNER
# Run by the flow's run target with one corner loaded (CORNERS empty, CORNER WC or BC),
# on 6_final.odb and its extracted wires, after port_clocks.tcl. Lists every endpoint
# with negative setup slack (slow corner) or hold slack (fast corner), worst first, with
# its start point, and a count by the pair of units that each path joins. ENDS_REPORT
# names the report.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [expr { $::env(CORNER) == "BC" ? "fast" : "slow" }]
set check [expr { $corner == "fast" ? "min" : "max" }]
read_db $::env(RESULTS_DIR)/6_final.odb

# Constraints with the port delays of this corner, written by port_clocks.tcl
read_sdc $::env(ENDS_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
source $::env(SCB_TOOL_HOOKS)/timer.tcl
scb_timer_settings

proc unit_of { name } {
  regsub {\[[0-9]+\]$} $name {} name
  regsub {\$.*$} $name {} name
  set parts [split $name .]
  if { [llength $parts] == 1 } {
    return $name
  }
  return [join [lrange $parts 0 end-1] .]
}

# ENDS_SLACK_MAX (ps) lists endpoints below that slack as well, to compare with sign-off
set slack_max [expr { [info exists ::env(ENDS_SLACK_MAX)] ? $::env(ENDS_SLACK_MAX) : 0 }]
set paths [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max]
set report [open $::env(ENDS_REPORT) w]
puts $report "stage 6_final, corner $corner, [expr { $check == "max" ? "setup" : "hold" }], wires extracted (6_final.spef)"
set worst [lindex [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
puts $report [format "worst slack %.1f ps, %s -> %s" [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
if { $slack_max == 0 } {
  puts $report "[llength $paths] failing endpoints"
} else {
  puts $report "[llength $paths] endpoints below $slack_max ps"
}
set groups [dict create]
foreach path $paths {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set slack [expr { [get_property $path slack] }]
  set key "[unit_of $from] -> [unit_of $to]"
  if { [dict exists $groups $key] } {
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [expr { $count + 1 }] [expr { min($worst, $slack) }]]
  } else {
    dict set groups $key [list 1 $slack]
  }
}
puts $report "by units (endpoints, worst slack in ps):"
foreach key [lsort [dict keys $groups]] {
  lassign [dict get $groups $key] count worst
  puts $report [format "  %5d %9.1f  %s" $count $worst $key]
}
puts $report "endpoints:"
foreach path $paths {
  puts $report [format "  %9.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
