include = ["signoff/scb_slice.limits.toml", "signoff/scb_slice.power.toml"]
name = "scb_slice-b0"
# Revision B0: the stash patches applied to a copy of A0 (make b0-tree), laid out from A0's floorplan
design = "$b0/design.json"
# The slice is near the largest flat size that sign-off fits on this machine
patience = 3

[vars]
# B0's build folder (make b0-signoff-run passes its own with -D b0=...)
b0 = "build/b0"
layout = "$b0/layout/results/asap7/scb_slice/base"

[files]
synth = "$b0/synth/scb_slice.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# A0'S FLOORPLAN
# Outline, pins, pin order and the places of A0's macros and taps (make b0-layout writes the start)
[frozen]
start = "$b0/a0_frozen.def"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "B0 keeps A0's outline, pin positions and macro placement"

# HAND-OFF VIEWS
# The committed abstract, timing views and constraints equal those that make b0-handoff builds
[[rebuilt]]
committed = "views/b0/*.lef"
built = "$b0/handoff/*.lef"

[[rebuilt]]
committed = "views/b0/*.lib"
built = "$b0/handoff/*.lib"

# Constraints of each mode: functional, as routed, and scan shift, read on the routed layout
[[rebuilt]]
committed = "views/b0/scb_slice.sdc"
built = "$b0/handoff/scb_slice.sdc"

[[rebuilt]]
committed = "views/b0/scb_slice_shift.sdc"
built = "$b0/handoff/scb_slice_shift.sdc"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/scb_slice.sdc", "constraints/scb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scb_slice_shift.sdc"]

# PORTS THAT THE LIMITS LEAVE OPEN
# Reset budgets leave room for the gate at the far port (constraints/scb_slice.sdc)
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.120]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fabric_rst_n"
input_ns = [0.0, 0.180]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Shift mode keeps the functional port budgets
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "resp_*"
modes = ["shift"]
output_ns = [0.0, 0.330]
load_ff = 4.0

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# GOALS OF RELEASE 1.1
# Power at the workload at least 10% below release 1.0's 262.2 mW (runs/b0-signoff-1.rst),
# from the macro clock gates and the smaller hold repair (Fairway-SCB slice, Macro clock gates)
[[goal]]
figure = "power_mw"
max = 236

# MACROS
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["models/fakeregfile_64x64.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_axi_rd.u_ar_fifo.write_gray*", "u_axi_rd.u_ar_fifo.read_gray*", "u_axi_rd.u_r_fifo.write_gray*", "u_axi_rd.u_r_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers, one bit changes a step, through two-flop synchronizers"

# The AR word register is not qualified by the pointer, so it comes first, with its own reason
[[crossing]]
scheme = "other"
from = ["u_axi_rd.u_ar_fifo.g_entry*"]
to = ["u_axi_rd.ar_out_word*"]
reason = "the AR word register loads the FIFO head at every fabric edge at which it is free, also with the FIFO empty, when the head is the entry that core_clk writes next, so it can go metastable; axi_arvalid rises only behind the synchronized write pointer, at the edge at which the word loads again from the settled entry, so an unsettled word reaches axi_araddr and axi_arid only while axi_arvalid is low"

[[crossing]]
scheme = "qualified"
from = ["u_axi_rd.u_r_fifo.g_entry*"]
reason = "R FIFO words are loaded into the beat register only through its clock gate, whose enable needs the synchronized write pointer to show them written, after they have settled"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi_rd.core_pend*", "u_axi_rd.fabric_pend*", "u_axi_rd.core_end_rst*", "u_axi_rd.fabric_end_rst*",
        "u_axi_rd.u_core_request_to_fabric.stage2*", "u_axi_rd.u_fabric_request_to_core.stage2*"]
reason = "reset requests, the wanted bits ahead of them (core_pend_wanted, fabric_pend_wanted), acknowledges and FIFO end resets are held levels that cross through two-flop synchronizers"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is one 64-byte line in two 32-byte INCR beats, so the line offset and the burst fields are constant"

[[allow]]
what = "unread_input"
names = [
         "req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[40]", "req_addr[41]", "req_addr[42]", "req_addr[80]", "req_addr[81]",
         "req_addr[82]", "req_addr[120]", "req_addr[121]", "req_addr[122]", "req_addr[160]", "req_addr[161]", "req_addr[162]", "req_addr[200]",
         "req_addr[201]", "req_addr[202]", "req_addr[240]", "req_addr[241]", "req_addr[242]", "req_addr[280]", "req_addr[281]", "req_addr[282]",
         "req_addr[320]", "req_addr[321]", "req_addr[322]", "req_addr[360]", "req_addr[361]", "req_addr[362]", "req_addr[400]", "req_addr[401]",
         "req_addr[402]", "req_addr[440]", "req_addr[441]", "req_addr[442]", "req_addr[480]", "req_addr[481]", "req_addr[482]", "req_addr[520]",
         "req_addr[521]", "req_addr[522]", "req_addr[560]", "req_addr[561]", "req_addr[562]", "req_addr[600]", "req_addr[601]", "req_addr[602]",
         "axi_rresp[0]"]
reason = "a response returns the whole 64-bit word, so the byte offset is ignored, and only bit 1 of RRESP tells an error"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in layout; the RTL ties scan_out low"
