# SCAN ENABLE
# scan_en is held at 0 in functional operation and switches only in shift, where
# both clocks run at 10 ns. Layout drops its setup bound at the functional periods
# and keeps its hold check, so that the shift paths still get hold repair.
set_false_path -setup -from [get_ports scan_en]
