# ============================================================================
# snoop_filter.toml  Sign-off configuration of the top level
# ============================================================================

# The bump table is generated from the routed top by flow/snoop_filter/bumps.tcl
# (make top-bumps-file).
include = ["signoff/snoop_filter.limits.toml", "signoff/snoop_filter.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/snoop_filter/synth/snoop_filter.v"
def = "build/snoop_filter/layout/final.def"
gds = "build/snoop_filter/final.gds"

# ============================================================================
# Release 2.0 goals
# ============================================================================

# Rates are judged at two decimals, so a goal of 0.64 is met from 0.635.
# Acceptance in binv_rate is exact: 0.9995 allows at most 2 refused request
# cycles in each of its 5,000-cycle windows.
[[goal]]
figure = "bench_binv_rate_per_cycle"
min = 0.635

[[goal]]
figure = "bench_binv_rate_lookups_per_ns"
min = 0.9995

[[goal]]
figure = "bench_binv_rate_answered_per_ns"
min = 0.995

[[goal]]
figure = "bench_binv_peak_per_cycle"
min = 0.795

[[goal]]
figure = "bench_binv_peak_lookups_per_ns"
min = 0.995

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 8

[[goal]]
figure = "bench_lookups_per_ns"
min = 0.9995

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc = ["constraints/snoop_filter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_filter.shift.sdc"]

# ============================================================================
# Port budgets beyond the specification's, which hold in func
# ============================================================================

# Scan ports take 40% of their clock's period outside the block, as the mesh
# and register ports do. In shift the other ports keep their func budgets.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["mesh_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["bi_*"]
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["pt_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ============================================================================
# Crossings and inserted logic
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.u_register_port.request_level*", "u_register_block.u_register_file.acknowledge_level*"]
reason = "register handshake levels, each through a two-register sf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.u_register_port.access_write*", "u_register_block.u_register_port.access_address*",
        "u_register_block.u_register_port.access_data*", "u_register_block.u_register_file.read_data*"]
reason = "loaded at the edge that raises the handshake level and held while it is high; read only after that level has passed sf_sync"

[[crossing]]
scheme = "reset"
from = ["rst_mesh_n", "rst_reg_n"]
modes = ["func"]
reason = "raw resets, each into the two-register sf_sync of its own reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in layout; the RTL declares the scan ports and ties scan_out low"

# ============================================================================
# Macros and the partition
# ============================================================================

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "sf_slice"
lef = "build/sf_slice/views/sf_slice.lef"
gds = "build/sf_slice/final.gds"
lib = { slow = "build/sf_slice/views/sf_slice_ss.lib", typical = "build/sf_slice/views/sf_slice_tt.lib", fast = "build/sf_slice/views/sf_slice_ff.lib" }

[[allow]]
what = "constant_output"
names = ["mesh_rsp_data[27]", "mesh_rsp_data[28]", "mesh_rsp_data[29]", "mesh_rsp_data[30]", "mesh_rsp_data[31]",
         "bi_req_data[47]", "bi_req_data[48]", "bi_req_data[49]", "bi_req_data[50]", "bi_req_data[51]",
         "bi_req_data[52]", "bi_req_data[53]", "bi_req_data[54]", "bi_req_data[55]", "bi_req_data[56]",
         "bi_req_data[57]", "bi_req_data[58]", "bi_req_data[59]", "bi_req_data[60]", "bi_req_data[61]",
         "bi_req_data[62]", "bi_req_data[63]"]
reason = "reserved bits of the response and back-invalidation words, 0 by the interface datasheet"

[[allow]]
what = "unread_input"
names = ["mesh_req_data[56]", "mesh_req_data[57]", "mesh_req_data[58]", "mesh_req_data[59]",
         "mesh_req_data[60]", "mesh_req_data[61]", "mesh_req_data[62]", "mesh_req_data[63]",
         "bi_rsp_data[8]", "bi_rsp_data[9]", "bi_rsp_data[10]", "bi_rsp_data[11]", "bi_rsp_data[12]",
         "bi_rsp_data[13]", "bi_rsp_data[14]", "bi_rsp_data[15]", "bi_rsp_data[16]", "bi_rsp_data[17]",
         "bi_rsp_data[18]", "bi_rsp_data[19]", "bi_rsp_data[20]", "bi_rsp_data[21]", "bi_rsp_data[22]",
         "bi_rsp_data[23]", "reg_addr[0]", "reg_addr[1]"]
reason = "reserved request and response bits, ignored by the interface datasheet, and the byte offset of a 32-bit register"

[[allow]]
what = "latch"
names = ["scan_lockup_8"]
reason = "lockup latch where scan chain 8 passes from clk_reg to clk_mesh registers, stitched in layout"
