# Valleybrook-BF, flat ASAP7 block: the specification's limits
kind = "block"
kit = "asap7"

# about 52,000 cells planned; the ceiling is twice that
cells = 104000

[limits]
ir_drop_pct = 2.0

# every target holds at SS; each SRAM is taken as 3 mW
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0

# signals on M1 to M7, supplies up to M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional mode: clk at 1.2288 GHz, axil_clk at clk/2
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.6276
uncertainty_ns = [0.008, 0.025]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# sample stream and symbol strobe
[[timing.port]]
name = ["s_axis_*", "sym_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["cas_in_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["cas_out_*"]
modes = ["func"]
output_ns = [0.0, 0.370]
load_ff = 5.0

# AXI4-Lite, on the period of axil_clk
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.810]
output_ns = [0.0, 0.810]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["clk", "axil_clk"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_L"

# resets, scan and test ports, and every port in shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# measured by the testbench's workload run
[[goal]]
figure = "bench_beam_rate_msps"
min = 983.0

[[goal]]
figure = "bench_loop_latency_cycles"
max = 30

[[goal]]
figure = "bench_cascade_latency_cycles"
max = 4

# outline fixed at RTL freeze: die 190.080 x 136.080 um
[[goal]]
figure = "die_area_um2"
min = 25866.0
max = 25866.2
