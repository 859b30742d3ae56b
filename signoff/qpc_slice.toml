include = "signoff/qpc_slice.limits.toml"
design = "designs/qpc_slice.json"

[files]
synth = "build/slice/synth/qpc_slice.v"
def = "build/slice/final/qpc_slice.def"
gds = "build/slice/final/qpc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/qpc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qpc_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sim/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.v"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice holds no reset synchronizer or test multiplexer, and keeps the port so that every slice has the interface of the contract"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

[power]
mode = "func"

# Partition port budgets, derived in the plan from the route between the hub
# band and the farthest slice.
[[timing.port]]
name = "*"
input_ns = [0.02, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The line outputs leave from registers at the pin edge, and the top keeps
# 650 ps to bring a far slice's line over the near slice to the band.
[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
