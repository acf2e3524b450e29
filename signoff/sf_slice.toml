# ============================================================================
# sf_slice.toml  Sign-off configuration of the slice partition
# ============================================================================

include = "signoff/sf_slice.limits.toml"
design = "designs/sf_slice.json"

[files]
synth = "build/sf_slice/synth/sf_slice.v"
def = "build/sf_slice/layout/final.def"
gds = "build/sf_slice/final.gds"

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

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[allow]]
what = "constant_output"
names = ["rsp_data[27]", "rsp_data[28]", "rsp_data[29]", "rsp_data[30]", "rsp_data[31]"]
reason = "reserved bits of the response word, 0 by the interface datasheet"
