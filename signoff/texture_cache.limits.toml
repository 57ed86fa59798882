# texture cache, one per shader core: targets of the specification
kind = "block"
kit = "asap7"

# about 48,000 placed cells planned; the bar is twice that
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
# M8 and M9 carry the chip's power
top_layer = "M7"

# SRAM power per macro, estimates
[power]
macro_mw = { fakeram_256x128 = 1.6, fakeregfile_128x64 = 0.9, fakeram7_64x28 = 0.3 }

# clocks: functional mode
[[timing.clock]]
name = "gpu_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

# clocks: scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets, functional mode; each interface's budget holds in both directions
[[timing.port]]
name = "quad_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "texel_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "l1_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# one quad per cycle in and out in every order that keeps to one new block per two
# quads: the workload, the clustered order and the tiles of unequal size
[[goal]]
figure = "bench_quads_per_kcycle"
min = 1000

[[goal]]
figure = "bench_clustered_quads_per_kcycle"
min = 1000

[[goal]]
figure = "bench_unequal_tiles_quads_per_kcycle"
min = 1000

# a hit on a resident line reaches the texel output within 7 cycles of its sort-buffer read
[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

# outline fixed at RTL freeze: die 267.705 x 178.470 um
[[goal]]
figure = "die_area_um2"
min = 47777.2
max = 47777.4
