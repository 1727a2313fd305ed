kind = "block"
kit = "asap7"

# ceiling at twice the planned size, corrected after the first synthesis to
# about 30,000 synthesized cells with the miss queues at their full depth
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# full-load power of each macro, for ir
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 0.8
macro_mw.fakeram_32x46 = 0.8

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# check ports, bridge abutted
[[timing.port]]
name = "check*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# axi read master, fabric stop far away
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
load_ff = 10

# register ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained run: two checks per cycle on hits, hit answered within 6 cycles
[[goal]]
figure = "bench_hit_checks_per_kcycle"
min = 2000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

# outline fixed at RTL freeze: 213.084 x 154.440 um, from 50% starting
# utilization at about 1.4 to 1
[[goal]]
figure = "die_area_um2"
max = 32909
