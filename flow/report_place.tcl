# PLACED TIMING AND CONGESTION
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_summary.rpt w]
foreach clock {core_clk fabric_clk} {
  set worst [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 1]
  set failing [find_timing_paths -path_group $clock -path_delay max -corner slow \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  set units [dict create]
  foreach path $failing {
    set slack [get_property $path slack]
    set tns [expr { $tns + $slack }]
    set unit [regsub {\[\d+\]$} [lindex [split [get_full_name [get_property $path endpoint]] ./] 0] ""]
    if { [regexp {^g_bank} $unit] } {
      set unit [lindex [split [get_full_name [get_property $path endpoint]] .] 0]
    }
    if { ![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0] } {
      dict set units $unit [list $slack [expr { [dict exists $units $unit] ? [lindex [dict get $units $unit] 1] + 1 : 1 }]]
    } else {
      dict set units $unit [list [lindex [dict get $units $unit] 0] [expr { [lindex [dict get $units $unit] 1] + 1 }]]
    }
  }
  set wns [expr { [llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none" }]
  puts $report [format "%-10s slow  wns %s  tns %.1f  failing endpoints %d" $clock $wns $tns [llength $failing]]
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] slack count
    puts $report [format "  %-24s worst %8.1f  failing %6d" $unit $slack $count]
  }
}
close $report

report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_paths.rpt

# Global routing on a copy of the placement, for its overflow only
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt \
  -verbose
