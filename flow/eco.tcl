# ECO ON THE ROUTED DESIGN
# The last setup and hold misses are mended here on extracted wires, with the same hold
# margin as before routing. Nets that a repair touches are routed again at once.
# SCB_ECO_SETUP_MARGIN (ps) and SCB_ECO_ALL_GAINS ask for setup slack in hand and for
# rounds that gain anything.
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(SCB_TOOL_HOOKS)/routed_repair.tcl
scb_routed_repair $::env(SCB_ECO_HOLD_MARGIN) $::env(SCB_ECO_SETUP_MARGIN) $::env(SCB_ECO_ALL_GAINS)
report_worst_slack -max
report_worst_slack -min
