# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(PATHS_OUT)

foreach vt {LVT SLVT RVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
set macros {fakeram7_128x64 fakeram7_256x256 fakeregfile_32x46 fakeregfile_64x64}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# DESIGN
# The synthesized netlist is timed again as it stands, which repeats the synthesis run's own
# report_checks
set_thread_count $::env(PATHS_THREADS)
read_verilog $::env(PATHS_NETLIST)
link_design -as_written $::env(PATHS_TOP)
read_sdc -read_dir /opt/signoff $::env(PATHS_SDC)

# MISS UNITS
for {set bank 0} {$bank < 4} {incr bank} {
    set unit "g_bank\[$bank\].u_bank.u_mshr"
    set tables [list $unit.u_table0.u_rf $unit.u_table1.u_rf]

    report_checks -to [list $unit.*] > $out/bank${bank}_unit.txt
    foreach table {0 1} {
        report_checks -from [list $unit.u_table$table.u_rf] -to $tables > $out/bank${bank}_table$table.txt
    }
    report_checks -from [list $unit.stash_* $unit.l1_stash_hit*] > $out/bank${bank}_from_stash.txt
    report_checks -from [list $unit.stash_* $unit.l1_stash_hit*] -to $tables > $out/bank${bank}_stash_to_tables.txt
    report_checks -to [list $unit.stash_* $unit.l1_stash_hit*] > $out/bank${bank}_to_stash.txt
    report_checks -to [list "g_bank\[$bank\].u_bank.u_subentry.free_*"] > $out/bank${bank}_free_list.txt
}
