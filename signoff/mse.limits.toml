kind = "block"
kit = "asap7"
cells = 102000

[limits]
ir_drop_pct = 2.5

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# CSI INPUT STREAM
[[timing.port]]
name = "s_csi_tready"
modes = ["func"]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_csi_t*"
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SPECTRUM OUTPUT STREAM
[[timing.port]]
name = "m_spec_t*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5 }

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_hop_cycles"
max = 3200

[[goal]]
figure = "bench_latency_cycles"
max = 60

[[goal]]
figure = "bench_input_stall_cycles"
max = 0

# OUTLINE
# Fixed at RTL freeze: 292.410 x 171.990 um, 1.7:1 with the long side south, 52% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 50291.0
max = 50292.0
