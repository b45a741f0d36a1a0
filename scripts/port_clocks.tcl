# PORT DELAYS FOR ONE CORNER
# Run by the flow's run target with one corner loaded, before failing_ends.tcl. Writes
# ENDS_SDC, the final constraints with every port delay that counts from a reference pin
# moved onto a virtual clock whose source latency is that pin's arrival at this corner:
# late for the -max delays, early for the -min ones. The router's timer takes a reference
# pin's early arrival for the setup of an output port, where sign-off takes its late one,
# as for the input delay at the other end, so that a port-to-port path reads the same
# latency at both ends. A fast session also leaves out set_driving_cell, which names the
# slow library.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [expr { $::env(CORNER) == "BC" ? "fast" : "slow" }]
read_db $::env(RESULTS_DIR)/6_final.odb

set sdc_in [open $::env(RESULTS_DIR)/6_final.sdc]
set lines {}
while { [gets $sdc_in line] >= 0 } {
  if { $corner == "slow" || ![string match set_driving_cell* $line] } {
    lappend lines $line
  }
}
close $sdc_in
set text [join $lines "\n"]
set plain $::env(OBJECTS_DIR)/ends_${corner}_plain.sdc
set file [open $plain w]
puts $file $text
close $file
read_sdc $plain
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# REFERENCE PINS
set pattern {-clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]}
set references [dict create]
foreach {match clock side pin} [regexp -all -inline -- $pattern $text] {
  if { [dict exists $references $clock] && [dict get $references $clock] != $pin } {
    utl::error FLW 970 "$clock has port delays from more than one reference pin."
  }
  dict set references $clock $pin
}
if { ![dict size $references] } {
  utl::error FLW 971 "6_final.sdc has no port delay with a reference pin."
}

# VIRTUAL CLOCKS
set added {}
dict for {clock pin} $references {
  with_output_to_variable report [list report_arrival -digits 4 [get_pins $pin]]
  if { ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late] } {
    utl::error FLW 972 "No rising arrival of $clock at $pin."
  }
  set period [get_property [get_clocks $clock] period]
  foreach {side suffix latency} [list max late $late min early $early] {
    set virtual ${clock}_ports_$suffix
    set from "-clock \[get_clocks \{$clock\}\] -$side -add_delay -reference_pin \[get_pins \{$pin\}\]"
    set text [string map [list $from "-clock \[get_clocks \{$virtual\}\] -$side -add_delay"] $text]
    append added "create_clock -name $virtual -period $period\n"
    append added "set_clock_latency -source $latency \[get_clocks \{$virtual\}\]\n"
    foreach {match check value} [regexp -all -inline -line -- "^set_clock_uncertainty -(setup|hold) (\\S+) $clock\$" $text] {
      append added "set_clock_uncertainty -$check $value $virtual\n"
    }
    utl::info FLW 973 "$virtual: $clock at $pin, source latency $latency."
  }

  # Exceptions between the clocks hold for their port clocks too
  set family "$clock ${clock}_ports_late ${clock}_ports_early"
  regsub -all -line "^(\\s+-(?:from|to)) \\\[get_clocks \\{$clock\\}\\\]" $text "\\1 \[get_clocks \{$family\}\]" text
}
if { [regexp {reference_pin} $text] } {
  utl::error FLW 974 "A port delay with a reference pin is left in the constraints."
}

# The virtual clocks follow the clock definitions
set at [string first "set_input_delay" $text]
set text "[string range $text 0 $at-1]$added[string range $text $at end]"
set file [open $::env(ENDS_SDC) w]
puts $file $text
close $file
