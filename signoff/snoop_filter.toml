# ============================================================================
# snoop_filter.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/snoop_filter.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/snoop_filter/synth/snoop_filter.v"
def = "build/snoop_filter/layout/final.def"
gds = "build/snoop_filter/final.gds"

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

[[crossing]]
scheme = "reset"
from = ["rst_mesh_n", "rst_reg_n"]
modes = ["shift"]
reason = "the scan flop's own multiplexer selects SI in shift, so the raw reset still reaches only the synchronizer's first stage"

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
