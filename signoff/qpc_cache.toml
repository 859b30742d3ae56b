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

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every CSR access completes with OKAY; an access to an unmapped address reads zero and ignores the write"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]"]
reason = "registers are 32-bit and word aligned, and no register field uses write-data bits 29 to 20"

[[crossing]]
scheme = "static"
from = ["test_mode"]
modes = ["func"]
reason = "held at 0 through functional operation; bounded by a 2 ns maximum delay"

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "sch_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "agt_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"

# Bump source points below are written by flow/qpc_cache/bumps.tcl (make top-bumps) from the top's floorplan.
[power]
mode = "func"
sources.VDD = [
    ["M9", 30.000, 25.000],
    ["M9", 20.000, 25.000],
    ["M9", 30.000, 75.000],
    ["M9", 20.000, 75.000],
    ["M9", 30.000, 125.000],
    ["M9", 20.000, 125.000],
    ["M9", 30.000, 175.000],
    ["M9", 20.000, 175.000],
    ["M9", 30.000, 225.000],
    ["M9", 20.000, 225.000],
    ["M9", 30.000, 275.000],
    ["M9", 20.000, 275.000],
    ["M9", 30.000, 325.000],
    ["M9", 20.000, 325.000],
    ["M9", 30.000, 375.000],
    ["M9", 20.000, 375.000],
    ["M9", 30.000, 425.000],
    ["M9", 20.000, 425.000],
    ["M9", 30.000, 475.000],
    ["M9", 20.000, 475.000],
    ["M9", 30.000, 525.000],
    ["M9", 20.000, 525.000],
    ["M9", 30.000, 575.000],
    ["M9", 20.000, 575.000],
    ["M9", 30.000, 625.000],
    ["M9", 20.000, 625.000],
    ["M9", 80.000, 25.000],
    ["M9", 70.000, 25.000],
    ["M9", 80.000, 75.000],
    ["M9", 70.000, 75.000],
    ["M9", 80.000, 125.000],
    ["M9", 70.000, 125.000],
    ["M9", 80.000, 175.000],
    ["M9", 70.000, 175.000],
    ["M9", 80.000, 225.000],
    ["M9", 70.000, 225.000],
    ["M9", 80.000, 275.000],
    ["M9", 70.000, 275.000],
    ["M9", 80.000, 325.000],
    ["M9", 70.000, 325.000],
    ["M9", 80.000, 375.000],
    ["M9", 70.000, 375.000],
    ["M9", 80.000, 425.000],
    ["M9", 70.000, 425.000],
    ["M9", 80.000, 475.000],
    ["M9", 70.000, 475.000],
    ["M9", 80.000, 525.000],
    ["M9", 70.000, 525.000],
    ["M9", 80.000, 575.000],
    ["M9", 70.000, 575.000],
    ["M9", 80.000, 625.000],
    ["M9", 70.000, 625.000],
    ["M9", 130.000, 25.000],
    ["M9", 120.000, 25.000],
    ["M9", 130.000, 75.000],
    ["M9", 120.000, 75.000],
    ["M9", 130.000, 125.000],
    ["M9", 120.000, 125.000],
    ["M9", 130.000, 175.000],
    ["M9", 120.000, 175.000],
    ["M9", 130.000, 225.000],
    ["M9", 120.000, 225.000],
    ["M9", 130.000, 275.000],
    ["M9", 120.000, 275.000],
    ["M9", 130.000, 325.000],
    ["M9", 120.000, 325.000],
    ["M9", 130.000, 375.000],
    ["M9", 120.000, 375.000],
    ["M9", 130.000, 425.000],
    ["M9", 120.000, 425.000],
    ["M9", 130.000, 475.000],
    ["M9", 120.000, 475.000],
    ["M9", 130.000, 525.000],
    ["M9", 120.000, 525.000],
    ["M9", 130.000, 575.000],
    ["M9", 120.000, 575.000],
    ["M9", 130.000, 625.000],
    ["M9", 120.000, 625.000],
    ["M9", 180.000, 25.000],
    ["M9", 170.000, 25.000],
    ["M9", 180.000, 75.000],
    ["M9", 170.000, 75.000],
    ["M9", 180.000, 125.000],
    ["M9", 170.000, 125.000],
    ["M9", 180.000, 175.000],
    ["M9", 170.000, 175.000],
    ["M9", 180.000, 225.000],
    ["M9", 170.000, 225.000],
    ["M9", 180.000, 275.000],
    ["M9", 170.000, 275.000],
    ["M9", 180.000, 325.000],
    ["M9", 170.000, 325.000],
    ["M9", 180.000, 375.000],
    ["M9", 170.000, 375.000],
    ["M9", 180.000, 425.000],
    ["M9", 170.000, 425.000],
    ["M9", 180.000, 475.000],
    ["M9", 170.000, 475.000],
    ["M9", 180.000, 525.000],
    ["M9", 170.000, 525.000],
    ["M9", 180.000, 575.000],
    ["M9", 170.000, 575.000],
    ["M9", 180.000, 625.000],
    ["M9", 170.000, 625.000],
    ["M9", 230.000, 25.000],
    ["M9", 220.000, 25.000],
    ["M9", 230.000, 75.000],
    ["M9", 220.000, 75.000],
    ["M9", 230.000, 125.000],
    ["M9", 220.000, 125.000],
    ["M9", 230.000, 175.000],
    ["M9", 220.000, 175.000],
    ["M9", 230.000, 225.000],
    ["M9", 220.000, 225.000],
    ["M9", 230.000, 275.000],
    ["M9", 220.000, 275.000],
    ["M9", 230.000, 325.000],
    ["M9", 220.000, 325.000],
    ["M9", 230.000, 375.000],
    ["M9", 220.000, 375.000],
    ["M9", 230.000, 425.000],
    ["M9", 220.000, 425.000],
    ["M9", 230.000, 475.000],
    ["M9", 220.000, 475.000],
    ["M9", 230.000, 525.000],
    ["M9", 220.000, 525.000],
    ["M9", 230.000, 575.000],
    ["M9", 220.000, 575.000],
    ["M9", 230.000, 625.000],
    ["M9", 220.000, 625.000],
    ["M9", 280.000, 25.000],
    ["M9", 270.000, 25.000],
    ["M9", 280.000, 75.000],
    ["M9", 270.000, 75.000],
    ["M9", 280.000, 125.000],
    ["M9", 270.000, 125.000],
    ["M9", 280.000, 175.000],
    ["M9", 270.000, 175.000],
    ["M9", 280.000, 225.000],
    ["M9", 270.000, 225.000],
    ["M9", 280.000, 275.000],
    ["M9", 270.000, 275.000],
    ["M9", 280.000, 325.000],
    ["M9", 270.000, 325.000],
    ["M9", 280.000, 375.000],
    ["M9", 270.000, 375.000],
    ["M9", 280.000, 425.000],
    ["M9", 270.000, 425.000],
    ["M9", 280.000, 475.000],
    ["M9", 270.000, 475.000],
    ["M9", 280.000, 525.000],
    ["M9", 270.000, 525.000],
    ["M9", 280.000, 575.000],
    ["M9", 270.000, 575.000],
    ["M9", 280.000, 625.000],
    ["M9", 270.000, 625.000],
    ["M9", 330.000, 25.000],
    ["M9", 320.000, 25.000],
    ["M9", 330.000, 75.000],
    ["M9", 320.000, 75.000],
    ["M9", 330.000, 125.000],
    ["M9", 320.000, 125.000],
    ["M9", 330.000, 175.000],
    ["M9", 320.000, 175.000],
    ["M9", 330.000, 225.000],
    ["M9", 320.000, 225.000],
    ["M9", 330.000, 275.000],
    ["M9", 320.000, 275.000],
    ["M9", 330.000, 325.000],
    ["M9", 320.000, 325.000],
    ["M9", 380.000, 25.000],
    ["M9", 370.000, 25.000],
    ["M9", 380.000, 75.000],
    ["M9", 370.000, 75.000],
    ["M9", 380.000, 125.000],
    ["M9", 370.000, 125.000],
    ["M9", 380.000, 175.000],
    ["M9", 370.000, 175.000],
    ["M9", 380.000, 225.000],
    ["M9", 370.000, 225.000],
    ["M9", 380.000, 275.000],
    ["M9", 370.000, 275.000],
    ["M9", 380.000, 325.000],
    ["M9", 370.000, 325.000],
    ["M9", 430.000, 25.000],
    ["M9", 420.000, 25.000],
    ["M9", 430.000, 75.000],
    ["M9", 420.000, 75.000],
    ["M9", 430.000, 125.000],
    ["M9", 420.000, 125.000],
    ["M9", 430.000, 175.000],
    ["M9", 420.000, 175.000],
    ["M9", 430.000, 225.000],
    ["M9", 420.000, 225.000],
    ["M9", 430.000, 275.000],
    ["M9", 420.000, 275.000],
    ["M9", 430.000, 325.000],
    ["M9", 420.000, 325.000],
    ["M9", 480.000, 25.000],
    ["M9", 470.000, 25.000],
    ["M9", 480.000, 75.000],
    ["M9", 470.000, 75.000],
    ["M9", 480.000, 125.000],
    ["M9", 470.000, 125.000],
    ["M9", 480.000, 175.000],
    ["M9", 470.000, 175.000],
    ["M9", 480.000, 225.000],
    ["M9", 470.000, 225.000],
    ["M9", 480.000, 275.000],
    ["M9", 470.000, 275.000],
    ["M9", 480.000, 325.000],
    ["M9", 470.000, 325.000],
    ["M9", 530.000, 25.000],
    ["M9", 520.000, 25.000],
    ["M9", 530.000, 75.000],
    ["M9", 520.000, 75.000],
    ["M9", 530.000, 125.000],
    ["M9", 520.000, 125.000],
    ["M9", 530.000, 175.000],
    ["M9", 520.000, 175.000],
    ["M9", 530.000, 225.000],
    ["M9", 520.000, 225.000],
    ["M9", 530.000, 275.000],
    ["M9", 520.000, 275.000],
    ["M9", 530.000, 325.000],
    ["M9", 520.000, 325.000]
]
sources.VSS = [
    ["M9", 55.000, 50.000],
    ["M9", 45.000, 50.000],
    ["M9", 55.000, 100.000],
    ["M9", 45.000, 100.000],
    ["M9", 55.000, 150.000],
    ["M9", 45.000, 150.000],
    ["M9", 55.000, 200.000],
    ["M9", 45.000, 200.000],
    ["M9", 55.000, 250.000],
    ["M9", 45.000, 250.000],
    ["M9", 55.000, 300.000],
    ["M9", 45.000, 300.000],
    ["M9", 55.000, 350.000],
    ["M9", 45.000, 350.000],
    ["M9", 55.000, 400.000],
    ["M9", 45.000, 400.000],
    ["M9", 55.000, 450.000],
    ["M9", 45.000, 450.000],
    ["M9", 55.000, 500.000],
    ["M9", 45.000, 500.000],
    ["M9", 55.000, 550.000],
    ["M9", 45.000, 550.000],
    ["M9", 55.000, 600.000],
    ["M9", 45.000, 600.000],
    ["M9", 55.000, 650.000],
    ["M9", 45.000, 650.000],
    ["M9", 105.000, 50.000],
    ["M9", 95.000, 50.000],
    ["M9", 105.000, 100.000],
    ["M9", 95.000, 100.000],
    ["M9", 105.000, 150.000],
    ["M9", 95.000, 150.000],
    ["M9", 105.000, 200.000],
    ["M9", 95.000, 200.000],
    ["M9", 105.000, 250.000],
    ["M9", 95.000, 250.000],
    ["M9", 105.000, 300.000],
    ["M9", 95.000, 300.000],
    ["M9", 105.000, 350.000],
    ["M9", 95.000, 350.000],
    ["M9", 105.000, 400.000],
    ["M9", 95.000, 400.000],
    ["M9", 105.000, 450.000],
    ["M9", 95.000, 450.000],
    ["M9", 105.000, 500.000],
    ["M9", 95.000, 500.000],
    ["M9", 105.000, 550.000],
    ["M9", 95.000, 550.000],
    ["M9", 105.000, 600.000],
    ["M9", 95.000, 600.000],
    ["M9", 105.000, 650.000],
    ["M9", 95.000, 650.000],
    ["M9", 155.000, 50.000],
    ["M9", 145.000, 50.000],
    ["M9", 155.000, 100.000],
    ["M9", 145.000, 100.000],
    ["M9", 155.000, 150.000],
    ["M9", 145.000, 150.000],
    ["M9", 155.000, 200.000],
    ["M9", 145.000, 200.000],
    ["M9", 155.000, 250.000],
    ["M9", 145.000, 250.000],
    ["M9", 155.000, 300.000],
    ["M9", 145.000, 300.000],
    ["M9", 155.000, 350.000],
    ["M9", 145.000, 350.000],
    ["M9", 155.000, 400.000],
    ["M9", 145.000, 400.000],
    ["M9", 155.000, 450.000],
    ["M9", 145.000, 450.000],
    ["M9", 155.000, 500.000],
    ["M9", 145.000, 500.000],
    ["M9", 155.000, 550.000],
    ["M9", 145.000, 550.000],
    ["M9", 155.000, 600.000],
    ["M9", 145.000, 600.000],
    ["M9", 155.000, 650.000],
    ["M9", 145.000, 650.000],
    ["M9", 205.000, 50.000],
    ["M9", 195.000, 50.000],
    ["M9", 205.000, 100.000],
    ["M9", 195.000, 100.000],
    ["M9", 205.000, 150.000],
    ["M9", 195.000, 150.000],
    ["M9", 205.000, 200.000],
    ["M9", 195.000, 200.000],
    ["M9", 205.000, 250.000],
    ["M9", 195.000, 250.000],
    ["M9", 205.000, 300.000],
    ["M9", 195.000, 300.000],
    ["M9", 205.000, 350.000],
    ["M9", 195.000, 350.000],
    ["M9", 205.000, 400.000],
    ["M9", 195.000, 400.000],
    ["M9", 205.000, 450.000],
    ["M9", 195.000, 450.000],
    ["M9", 205.000, 500.000],
    ["M9", 195.000, 500.000],
    ["M9", 205.000, 550.000],
    ["M9", 195.000, 550.000],
    ["M9", 205.000, 600.000],
    ["M9", 195.000, 600.000],
    ["M9", 205.000, 650.000],
    ["M9", 195.000, 650.000],
    ["M9", 255.000, 50.000],
    ["M9", 245.000, 50.000],
    ["M9", 255.000, 100.000],
    ["M9", 245.000, 100.000],
    ["M9", 255.000, 150.000],
    ["M9", 245.000, 150.000],
    ["M9", 255.000, 200.000],
    ["M9", 245.000, 200.000],
    ["M9", 255.000, 250.000],
    ["M9", 245.000, 250.000],
    ["M9", 255.000, 300.000],
    ["M9", 245.000, 300.000],
    ["M9", 255.000, 350.000],
    ["M9", 245.000, 350.000],
    ["M9", 255.000, 400.000],
    ["M9", 245.000, 400.000],
    ["M9", 255.000, 450.000],
    ["M9", 245.000, 450.000],
    ["M9", 255.000, 500.000],
    ["M9", 245.000, 500.000],
    ["M9", 255.000, 550.000],
    ["M9", 245.000, 550.000],
    ["M9", 255.000, 600.000],
    ["M9", 245.000, 600.000],
    ["M9", 255.000, 650.000],
    ["M9", 245.000, 650.000],
    ["M9", 305.000, 50.000],
    ["M9", 295.000, 50.000],
    ["M9", 305.000, 100.000],
    ["M9", 295.000, 100.000],
    ["M9", 305.000, 150.000],
    ["M9", 295.000, 150.000],
    ["M9", 305.000, 200.000],
    ["M9", 295.000, 200.000],
    ["M9", 305.000, 250.000],
    ["M9", 295.000, 250.000],
    ["M9", 305.000, 300.000],
    ["M9", 295.000, 300.000],
    ["M9", 355.000, 50.000],
    ["M9", 345.000, 50.000],
    ["M9", 355.000, 100.000],
    ["M9", 345.000, 100.000],
    ["M9", 355.000, 150.000],
    ["M9", 345.000, 150.000],
    ["M9", 355.000, 200.000],
    ["M9", 345.000, 200.000],
    ["M9", 355.000, 250.000],
    ["M9", 345.000, 250.000],
    ["M9", 355.000, 300.000],
    ["M9", 345.000, 300.000],
    ["M9", 405.000, 50.000],
    ["M9", 395.000, 50.000],
    ["M9", 405.000, 100.000],
    ["M9", 395.000, 100.000],
    ["M9", 405.000, 150.000],
    ["M9", 395.000, 150.000],
    ["M9", 405.000, 200.000],
    ["M9", 395.000, 200.000],
    ["M9", 405.000, 250.000],
    ["M9", 395.000, 250.000],
    ["M9", 405.000, 300.000],
    ["M9", 395.000, 300.000],
    ["M9", 455.000, 50.000],
    ["M9", 445.000, 50.000],
    ["M9", 455.000, 100.000],
    ["M9", 445.000, 100.000],
    ["M9", 455.000, 150.000],
    ["M9", 445.000, 150.000],
    ["M9", 455.000, 200.000],
    ["M9", 445.000, 200.000],
    ["M9", 455.000, 250.000],
    ["M9", 445.000, 250.000],
    ["M9", 455.000, 300.000],
    ["M9", 445.000, 300.000],
    ["M9", 505.000, 50.000],
    ["M9", 495.000, 50.000],
    ["M9", 505.000, 100.000],
    ["M9", 495.000, 100.000],
    ["M9", 505.000, 150.000],
    ["M9", 495.000, 150.000],
    ["M9", 505.000, 200.000],
    ["M9", 495.000, 200.000],
    ["M9", 505.000, 250.000],
    ["M9", 495.000, 250.000],
    ["M9", 505.000, 300.000],
    ["M9", 495.000, 300.000],
    ["M9", 555.000, 50.000],
    ["M9", 545.000, 50.000],
    ["M9", 555.000, 100.000],
    ["M9", 545.000, 100.000],
    ["M9", 555.000, 150.000],
    ["M9", 545.000, 150.000],
    ["M9", 555.000, 200.000],
    ["M9", 545.000, 200.000],
    ["M9", 555.000, 250.000],
    ["M9", 545.000, 250.000],
    ["M9", 555.000, 300.000],
    ["M9", 545.000, 300.000]
]
