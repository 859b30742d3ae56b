kind = "block"
kit = "asap7"
cells = 35000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "agt_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_lookup_rate_pct"
min = 95

[[goal]]
figure = "bench_snoop_rate_pct"
min = 95

[[goal]]
figure = "bench_hit_latency_cycles"
max = 11

# Outline held from RTL freeze: the L's bounding box of 582.768 x 675.54 um.
[[goal]]
figure = "die_area_um2"
max = 393684
