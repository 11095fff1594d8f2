# Sackville-PF top level: the specification's targets
kind = "block"
kit = "asap7"
cells = 20000                      # the top's own logic, planned at 10,000

[limits]
ir_drop_pct = 2.25                 # 3% per rail in all, 0.75% of it inside the partitions

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_2048x39 = 5.0 }

[timing]
max_delay_ns = 1.0                 # crossings and asynchronous resets, one core period

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# ports by interface
[[timing.port]]
name = ["acc_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["pf_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_max_trigger_latency"     # repeat trigger at the access port to its first prefetch
max = 17

[[goal]]
figure = "bench_max_drain_cycles"        # a full 32-block footprint through the prefetch port
max = 32

[[goal]]
figure = "bench_min_accept_rate_pct"     # access records taken per cycle offered, outside reset
min = 100

# outline fixed at RTL freeze (316.8 x 321.6 um), for both revisions
[[goal]]
figure = "die_area_um2"
max = 101883
