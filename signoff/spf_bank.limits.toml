# Sackville-PF bank partition: the specification's targets
kind = "block"
kit = "asap7"
cells = 40000                      # each of the four banks, planned at 20,000

[limits]
ir_drop_pct = 0.75                 # the partition's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze (143.964 x 72.090 um, 49% starting utilization), for both revisions
[[goal]]
figure = "die_area_um2"
max = 10379
