# LAYER ADJUSTMENTS
# The band overflows on the horizontal layers while the vertical ones stay below 30%.
# M5 to M7 carry no cell or macro pins, so they keep back less for pin access than M2 to M4.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# TRUNK LAYERS
# The layer range of the clock trunks is set again for this session
set layer_hook $::env(SCB_TOOL_HOOKS)/net_layers.tcl
if { [file exists $layer_hook] } {
  source $layer_hook
}
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" && [$rule getName] == "clock_trunk" } {
    lappend trunk_nets [$net getName]
  }
}
if { [llength [info commands scb_net_layers]] } {
  scb_net_layers M6-M7 $trunk_nets
}
utl::info FLW 950 "[llength $trunk_nets] clock trunk nets."

# RESET SPINE LAYERS
# The core reset spine of reset_spine.tcl runs on M6 and M7 like the trunks
set spine_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [regexp {^reset_spine_[0-9]+_net$} [$net getName]] || [$net getName] == "core_rst_n" } {
    lappend spine_nets [$net getName]
  }
}
if { [llength [info commands scb_net_layers]] } {
  scb_net_layers M6-M7 $spine_nets
}
utl::info FLW 951 "[llength $spine_nets] core reset spine nets."
