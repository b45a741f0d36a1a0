# MODE
# Functional sign-off holds scan_en low, so that scan muxes drop out of the timing
# and crossing checks. Layout reads scb_slice.sdc alone and leaves it free.
set_case_analysis 0 [get_ports scan_en]
