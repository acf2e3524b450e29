# ============================================================================
# sf_slice_eco.toml  Sign-off of the slice after the functional ECO
# ============================================================================

# Release 1.1: the routed slice of release 1.0 with the second-fault patch.
# The design files are the copy that make eco-source patches, and the
# netlist to prove against is the changed RTL's synthesis.
include = "signoff/sf_slice.limits.toml"
design = "build/eco/src/designs/sf_slice.json"

[files]
synth = "build/eco/sf_slice/synth/sf_slice.v"
def = "build/eco/sf_slice/layout/final.def"
gds = "build/eco/sf_slice/final.gds"

# ============================================================================
# The ECO
# ============================================================================

# The start is release 1.0's routed slice before fill, which the patch
# reads. Fill is redone after the patch, so filler cells are new and not
# compared. The cells under except are the old logic of the changed cones,
# which the patch swept because nothing reads it any more.
[frozen]
start = "build/sf_slice/layout/10_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_19257_", "_19258_", "_19259_", "_19260_", "_19261_", "_19262_", "_19263_",
          "_19264_", "_19265_", "_19266_", "_19267_", "_19268_", "_19269_", "_19270_",
          "_19271_", "_19272_", "_19273_", "_19274_", "_19275_", "_19276_", "_19277_",
          "_19278_", "_19279_", "_19280_", "_19281_", "_24432_", "_24433_", "_24434_", "_24435_"]
reason = "cells of the release's cones of the changed tag write data and tag-error register, read by nothing after the patch and removed"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 375

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc = ["constraints/sf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice.shift.sdc"]

# ============================================================================
# Port budgets, from constraints/sf_slice.budget.tcl
# ============================================================================

[[timing.port]]
name = ["lkp_*", "rsp_*", "binv_*", "bresp_*", "crd_*", "cfg_*", "evt_*", "scan_*"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = ["rst_mesh"]
input_pct = [0, 30]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# ============================================================================
# Crossings and inserted logic
# ============================================================================

[[crossing]]
scheme = "static"
from = ["cfg_slice_id"]
reason = "tied to the slice number at each instance and never changes while clk_mesh runs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and the chain stitched in layout; the RTL declares the scan ports and ties scan_out low"

# ============================================================================
# Macros
# ============================================================================

# The macro models are the patched copy's, whose tag macro model holds the
# testbench's upset hook
[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/models/fakeregfile_64x64.v"]

[[allow]]
what = "constant_output"
names = ["rsp_data[27]", "rsp_data[28]", "rsp_data[29]", "rsp_data[30]", "rsp_data[31]"]
reason = "reserved bits of the response word, 0 by the interface datasheet"
