include = "signoff/vts.limits.toml"
design = "design.json"

# Flow build folder, which a trial run can move with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/vts.v"
odb = "$flow/final/vts.odb"
gds = "$flow/final/vts.gds"

# SRAM banks
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc", "flow/constraints/func_case.sdc", "flow/constraints/interface.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc", "flow/constraints/interface.sdc"]

# Scan ports, 4 ns of the shift period outside the block
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports keep their budgets in shift mode
[[timing.port]]
name = ["ray_*", "sample_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["fill_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["axi_aw*", "axi_w*", "axi_b*", "axi_ar*", "axi_rdata", "axi_rresp", "axi_rvalid", "axi_rready"]
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at floorplan and the chains are stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.u_port.request", "u_register_file.u_port.low_acknowledge", "u_register_file.ready", "u_register_file.acknowledge"]
reason = "four-phase register handshake between axi_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.u_port.hold_*", "u_register_file.read_data*"]
reason = "held stable from before the request rises until the acknowledge has fallen, and read only behind the synchronised request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "resets assert asynchronously and release through a synchroniser in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, and the tester holds both resets inactive while it shifts"

# Register interface bits without storage
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register port answers only OKAY and SLVERR, which differ in bit 1"

[[allow]]
what = "constant_output"
names = ["axi_rdata[12]", "axi_rdata[13]", "axi_rdata[14]", "axi_rdata[15]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[30]", "axi_rdata[31]"]
reason = "no register has a field in bits 12 to 15 or 28 to 31, which read as zero"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte address bits select nothing"

[[allow]]
what = "unread_input"
names = ["axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no register has a field in bits 12 to 15 or 28 to 31, so writes there are ignored"

[[allow]]
what = "constant_output"
names = ["sample_data[92]"]
reason = "the sample index field is eight bits wide, but a segment holds at most 128 samples, so its top bit is always 0"
