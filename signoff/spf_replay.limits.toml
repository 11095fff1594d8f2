# Sackville-PF replay partition: the specification's targets
kind = "block"
kit = "asap7"
cells = 40000                      # the replay partition, planned at 20,000

[limits]
ir_drop_pct = 0.75                 # the partition's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_32x46 = 1.5 }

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

# outline fixed at RTL freeze (69.228 x 69.390 um, 50% starting utilization), for both revisions
[[goal]]
figure = "die_area_um2"
max = 4804
