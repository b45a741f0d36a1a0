# WIRE ESTIMATES
# The platform estimates clock wires at 51 ohm/um. The tree runs on M5 and above,
# and M5 (19 ohm/um) is the nearer estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# TIMER
source $::env(SCB_TOOL_HOOKS)/timer.tcl
scb_timer_settings
