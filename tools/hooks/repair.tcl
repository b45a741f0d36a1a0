# REPAIR SETTINGS
# Setup repair by default stops once the worst end no longer gains. The worst ends here
# are the core reset's port paths, whose spine and gates are kept from repair, so it
# goes on and closes the ends within reach.
proc scb_repair_settings { } {
  set_opt_config -close_reachable 1
}
