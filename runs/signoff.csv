name,figure,value
scb_slice,bench_accepts_per_cycle,4
scb_slice,bench_hit_latency_cycles,7
scb_slice,bench_quadrant_accepts_per_cycle,4
scb_slice,cell_area_um2,22534.2
scb_slice,core_area_um2,82699.2
scb_slice,die_area_um2,85903.3
scb_slice,excepted_endpoints,1384
scb_slice,exceptions,12
scb_slice,hold_slack_ns,0.015979
scb_slice,max_delays_ns,0.8
scb_slice,period_ns,0.8333
scb_slice,power_mw,260.328
scb_slice,setup_slack_ns,0.0018
scb_slice,synth_cells,106435
scb_slice,timed_endpoints,130143
scb_slice,wire_length_um,1.58324e+06
scb_slice-b0,bench_accepts_per_cycle,4
scb_slice-b0,bench_held_stall_cycles_stash_off,79610
scb_slice-b0,bench_held_stall_cycles_stash_on,10991
scb_slice-b0,bench_hit_latency_cycles,7
scb_slice-b0,bench_quadrant_accepts_per_cycle,4
scb_slice-b0,cell_area_um2,21852.6
scb_slice-b0,core_area_um2,82699.2
scb_slice-b0,die_area_um2,85903.3
scb_slice-b0,excepted_endpoints,1392
scb_slice-b0,exceptions,12
scb_slice-b0,hold_slack_ns,0.008483
scb_slice-b0,max_delays_ns,0.8
scb_slice-b0,period_ns,0.8333
scb_slice-b0,power_mw,170.97
scb_slice-b0,setup_slack_ns,0.01691
scb_slice-b0,synth_cells,109515
scb_slice-b0,timed_endpoints,133339
scb_slice-b0,wire_length_um,1.56961e+06
