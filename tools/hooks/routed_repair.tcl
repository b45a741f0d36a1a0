# ROUTED REPAIR
# Setup and hold are repaired on extracted wires, the touched nets are routed again,
# and a round that makes timing worse is taken back. Late long nets are not routed
# again on other layers, because the flow sets the reset spine's layers itself.
proc scb_routed_repair { hold_margin } {
  repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES)" -hold_margin $hold_margin -skip_layers
}
