# TIMER SETTINGS
# The router's timer takes the inputs of a gate that carry one signal as switching
# together, which read register endpoints up to 26 ps worse than OpenSTA, the timer of
# sign-off, on the trial layout-f (runs/grid-1.rst). Timed one by one, the two agree
# within 1 ps there.
proc scb_timer_settings {} {
  set_joint_inputs 0
}
