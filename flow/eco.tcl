# ECO ON THE ROUTED DESIGN
# The last setup and hold misses are mended here on extracted wires, with the same hold
# margin as before routing. Nets that a repair touches are routed again at once.
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(SCB_TOOL_HOOKS)/routed_repair.tcl
scb_routed_repair $::env(SCB_ECO_HOLD_MARGIN)
report_worst_slack -max
report_worst_slack -min
