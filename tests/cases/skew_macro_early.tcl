# A copy of the final layout with one data SRAM clocked straight from the core clock port
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

set macro [$block findInst $::env(SKEW_CASE_MACRO)]
if { $macro == "NULL" } {
  error "no macro $::env(SKEW_CASE_MACRO)"
}

# Up from the macro's clock pin to the buffer that joins it to the tree
set net [[$macro findITerm clk] getNet]
set joint ""
while { $joint == "" } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" } {
    error "no macro clock buffer above [$macro getName]"
  }
  if { [string match clock_macro_* [$driver getName]] } {
    set joint $driver
  } else {
    set net [[$driver findITerm [expr { [string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A" }]] getNet]
  }
}

set input [$joint findITerm A]
$joint setDoNotTouch false
$input disconnect
set root [[$block findBTerm core_clk] getNet]
$root setDoNotTouch false
$input connect $root
puts "[$joint getName] of [$macro getName] now takes core_clk from the port"
write_db $::env(RESULTS_DIR)/6_final_skew_case.odb
