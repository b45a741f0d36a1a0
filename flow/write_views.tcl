# HAND-OFF VIEWS OF ONE CORNER
# One corner a session: with both loaded, the fast view takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [expr { $::env(CORNER) == "BC" ? "fast" : "slow" }]
set out $::env(HANDOFF_DIR)
read_db $::env(RESULTS_DIR)/6_final.odb

# The flow's constraints name the slow library in set_driving_cell. A driver on the
# clock port would also be counted into every arc of the model, so those lines go.
set sdc_in [open $::env(RESULTS_DIR)/6_final.sdc]
set sdc_copy $::env(OBJECTS_DIR)/views_$corner.sdc
set sdc_out [open $sdc_copy w]
while { [gets $sdc_in line] >= 0 } {
  if { ![string match set_driving_cell* $line] } {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $sdc_copy

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$::env(DESIGN_NAME)_$corner.spef
read_spef $out/$::env(DESIGN_NAME)_$corner.spef
set_propagated_clock [all_clocks]
source $::env(SCB_TOOL_HOOKS)/timer.tcl
scb_timer_settings

# TIMING VIEW
# The model includes the source latency, which belongs to the top
set_clock_latency -source 0 [all_clocks]
write_timing_model $out/$::env(DESIGN_NAME)_$corner.lib
report_worst_slack -max
report_worst_slack -min

# ABSTRACT
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
