# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(SYNTH_OUT)

# LVT first: it sets the units and is the only flavour allowed for flip-flops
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

# CELLS
# Flip-flops must have a scan twin (SDFH), which layout swaps in later, so the
# Q-output DFFHQx4 and asynchronous-reset flops are barred.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DHL* DLL*
    DFFHQx4* DFFLQ* DFFASRHQN*
    DFFHQN*_ASAP7_75t_SL DFFHQN*_ASAP7_75t_R
}

# SETTINGS
set_thread_count $::env(SYNTH_THREADS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_netlist $out/$::env(SYNTH_TOP).v
