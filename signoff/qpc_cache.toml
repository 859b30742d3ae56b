include = "signoff/qpc_cache.limits.toml"
design = "design.json"
related_clocks = [["clk", "csr_clk"]]
patience = 3

[files]
synth = "build/top/synth/qpc_cache.v"
def = "build/top/final/qpc_cache.def"
gds = "build/top/final/qpc_cache.gds"

[[mode]]
name = "func"
sdc = ["constraints/qpc_cache_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qpc_cache_shift.sdc"]

[[macro]]
name = "qpc_slice"
lef = "build/slice/abstract/qpc_slice.lef"
gds = "build/slice/final/qpc_slice.gds"
lib = { slow = "build/slice/abstract/qpc_slice_SS.lib", typical = "build/slice/abstract/qpc_slice_TT.lib", fast = "build/slice/abstract/qpc_slice_FF.lib" }
report = "build/signoff/qpc_slice/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sim/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.v"]

# The raw resets are asserted asynchronously and reach only their synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "outside resets, asserted at once and released through two-stage synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

[power]
mode = "func"
