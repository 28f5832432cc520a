include = "signoff/balclutha_npu.limits.toml"
design = "$design"
name = "balclutha_npu"
patience = 4

[vars]
variant = "base"
design = "design.json"

[files]
synth = "build/flow/results/asap7/balclutha_npu/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/balclutha_npu/$variant/6_final.odb"
gds = "build/flow/results/asap7/balclutha_npu/$variant/6_final.gds"

# SRAM MODELS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["map_tready"]
load_ff = 5.0         # the FFT block abuts the west edge

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0        # about 50 um of M4 or M5 and one buffer input

# SCAN PORTS IN FUNCTION
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# SHIFT MODE
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["map_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["res_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_en", "scan_mode"]
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_q*"]
to = ["u_bridge.u_req_sync.stage1_q*"]
reason = "APB request level, held by the pclk side until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.access_addr*", "u_bridge.access_wdata*", "u_bridge.access_write*"]
reason = "held pclk address, data and direction, captured in clk only on the synchronised request"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack_q*"]
to = ["u_bridge.u_ack_sync.stage1_q*"]
reason = "acknowledge level, held by the clk side until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata_q*", "u_bridge.error_q*"]
to = ["u_bridge.prdata*", "u_bridge.pslverr*"]
reason = "held clk read data and error, taken in pclk only on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_reset_clk.stage1_q*", "u_reset_pclk.stage1_q*", "u_reset_pclk_clk.stage1_q*"]
modes = ["func"]
reason = "asynchronous resets, each taken into its clock by a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_reset_clk.stage1_q*", "u_reset_pclk.stage1_q*", "u_reset_pclk_clk.stage1_q*"]
modes = ["shift"]
reason = "with scan_en free in shift, a capture cycle takes each reset into its clock through the same two-stage synchroniser"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "byte address bits below the 32-bit word: the interface ignores paddr[1:0]"

# FRAME START BENCH
# Accesses performed around the edge that takes a frame, against the frame lock, the
# frame's cycle count and the clear. Built without its probe, it reaches nothing inside
# the design.
[[extra_bench]]
top = "balclutha_npu_frame_start_tb"
files = [
  "tb/models/fakeram7_256x256.sv",
  "tb/models/fakeram_256x128.sv",
  "tb/models/fakeram_256x64.sv",
  "tb/models/fakeram7_128x64.sv",
  "verif/balclutha_npu_frame_start_tb.sv",
]
plusargs = [""]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# POWER
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/balclutha_npu.lef"
built = "build/views/$variant/balclutha_npu.lef"

[[rebuilt]]
committed = "views/balclutha_npu_ss.lib"
built = "build/views/$variant/balclutha_npu_ss.lib"

[[rebuilt]]
committed = "views/balclutha_npu_ff.lib"
built = "build/views/$variant/balclutha_npu_ff.lib"
