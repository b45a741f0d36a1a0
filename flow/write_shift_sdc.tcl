# HAND-OFF CONSTRAINTS OF SHIFT MODE
# The project's shift-mode SDC read on the final layout at the slow corner, with the
# extracted wires of the slow view, and written out with every port budget resolved
# against a named clock pin, so that the SoC reads it without sign-off's helper procedures.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set out $::env(HANDOFF_DIR)
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $out/$::env(DESIGN_NAME)_slow.spef

# The port budgets stand at the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SCB_SHIFT_SDC)
write_sdc -no_timestamp $out/$::env(DESIGN_NAME)_shift.sdc
