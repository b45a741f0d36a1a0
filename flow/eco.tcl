# ECO ON THE ROUTED DESIGN
# The last setup and hold misses are mended here on extracted wires, with the same hold
# margin as before routing. Nets that a repair touches are routed again at once.
# SCB_ECO_SETUP_MARGIN (ps) and SCB_ECO_ALL_GAINS ask for setup slack in hand and for
# rounds that gain anything.
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# PORT BUDGETS ON ROUTED WIRES
# The port delays count from the register nearest the mean clock arrival, picked after the
# tree on placed wires. Sign-off picks it again on the routed wires, where in B0 it sat
# 10 ps later (runs/b0-route-2.rst), so with SCB_ECO_REFERENCE_AGAIN the pick is made
# again here on extracted wires before the repair.
if { [info exists ::env(SCB_ECO_REFERENCE_AGAIN)] && $::env(SCB_ECO_REFERENCE_AGAIN) } {
  set routed_spef $::env(OBJECTS_DIR)/eco_reference.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $routed_spef
  read_spef $routed_spef
  set ::clock_tree_built 1
  source $::env(SCB_CONSTRAINTS)
  set_propagated_clock [all_clocks]
}

source $::env(SCB_TOOL_HOOKS)/routed_repair.tcl
scb_routed_repair $::env(SCB_ECO_HOLD_MARGIN) $::env(SCB_ECO_SETUP_MARGIN) $::env(SCB_ECO_ALL_GAINS)
report_worst_slack -max
report_worst_slack -min
