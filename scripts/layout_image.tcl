# LAYOUT PICTURE
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set show_power [expr { [info exists ::env(SHOW_POWER)] && $::env(SHOW_POWER) }]
set options [list \
  -display_option [list Nets/Power $show_power] \
  -display_option [list Nets/Ground $show_power] \
  -display_option [list Rows/* [expr { !$show_power }]] \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Shape Types/Pin Names} false}]
if { [info exists ::env(AREA)] } {
  lappend options -area $::env(AREA)
}
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
exit
