# ROUTED REPAIR
# Setup and hold are repaired on extracted wires, the touched nets are routed again,
# and a round that makes timing worse is taken back. Late long nets are not routed
# again on other layers, because the flow sets the reset spine's layers itself.
# A setup margin above 0 is aimed for on top of the limit, and all_gains makes rounds
# for any gain, with the router's moves for narrow misses at the end.
proc scb_routed_repair { hold_margin {setup_margin 0} {all_gains 0} } {
  set extra {}
  if { $setup_margin > 0 } { lappend extra -setup_margin $setup_margin }
  if { $all_gains } { lappend extra -all_gains }
  repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES)" -hold_margin $hold_margin \
    {*}$extra -skip_layers
}
