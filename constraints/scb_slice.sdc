# CLOCKS
create_clock -name core_clk -period 833.3 [get_ports core_clk]
create_clock -name fabric_clk -period 1000.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they carry 10% each way
set macro_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x256 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# PORT GROUPS
set engine_in [get_ports {req_valid* req_addr* req_id*}]
set engine_out [get_ports {req_ready* resp_*}]
set axi_in [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}]
set axi_out [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_rready}]

# Chains 0-31 shift on core_clk and 32-35 on fabric_clk
set core_chains {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_chains $chain
}
set fabric_chains {32 33 34 35}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set fabric_scan_in [get_ports [lmap chain $fabric_chains {format {scan_in[%d]} $chain}]]
set fabric_scan_out [get_ports [lmap chain $fabric_chains {format {scan_out[%d]} $chain}]]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $engine_out
set_load 4 [concat $core_scan_out $fabric_scan_out]
set_load 10 $axi_out

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# ENGINE PORTS
set_input_delay {*}$core_edge -max 330 $engine_in
set_input_delay {*}$core_edge -min 0 $engine_in
set_output_delay {*}$core_edge -max 330 $engine_out
set_output_delay {*}$core_edge -min 0 $engine_out

# AXI PORTS
set_input_delay {*}$fabric_edge -max 450 $axi_in
set_input_delay {*}$fabric_edge -min 0 $axi_in
set_output_delay {*}$fabric_edge -max 450 $axi_out
set_output_delay {*}$fabric_edge -min 0 $axi_out

# RESETS
# core_rst_n gates req_ready and resp_valid at every port, so its budget is what the path
# to the east end leaves:
#   833.3 period - 330 output delay - 25 uncertainty - 301 pin to far port = 177 ps
# The 301 ps is the routed spine of inverters on M6 (runs/route-7.rst). Both port delays
# count from one register's clock pin, whose late arrival sign-off takes at both ends of
# the path. The router's timer takes its early arrival for the output delay and reads
# these paths up to 93 ps short, except in the failing-endpoint report, which moves the
# port delays onto virtual clocks of that latency. We keep 120 ps.
set_input_delay {*}$core_edge -max 120 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]

# fabric_rst_n gates axi_arvalid and axi_rready in the AXI gap mid-way along the south
# edge, and the routed path to the AXI pins is 209 ps:
#   1000 period - 450 output delay - 25 uncertainty - 209 pin to AXI gap = 316 ps
# We keep 180 ps.
set_input_delay {*}$fabric_edge -max 180 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_edge -min 0 [get_ports fabric_rst_n]

# SCAN PORTS
set_input_delay {*}$core_edge -max 330 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 330 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$fabric_edge -max 330 $fabric_scan_in
set_input_delay {*}$fabric_edge -min 0 $fabric_scan_in
set_output_delay {*}$fabric_edge -max 330 $fabric_scan_out
set_output_delay {*}$fabric_edge -min 0 $fabric_scan_out

# scan_en reaches the flip-flops of both domains. It is left free in this file
# so that layout also repairs hold on the shift paths, and the sign-off modes
# hold it by case analysis.
set_input_delay {*}$core_edge -max 330 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_edge -max 330 [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_edge -min 0 [get_ports scan_en] -add_delay

# CROSSINGS
# The clocks are asynchronous. Every path between them ends on a two-flop
# synchronizer (Gray pointers, reset synchronizers) or is a FIFO word that is read
# only after its pointer has been synchronized. Each direction is bounded below the
# faster period, so that all bits of a pointer land within one capture cycle:
#   833.3 period - 25 uncertainty = 808 ps, kept at 800 ps

# Gray pointers, FIFO words and resets from core_clk into fabric_clk
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Gray pointers, FIFO words and resets from fabric_clk into core_clk
set_max_delay 800 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Synchronizers take any arrival, so crossings into fabric_clk have no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Synchronizers take any arrival, so crossings into core_clk have no hold check
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
