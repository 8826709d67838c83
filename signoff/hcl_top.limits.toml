kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 0.8

[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "mx_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
against = "mean"

[[timing.port]]
name = "ser_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
against = "mean"

[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [0.0, 22.0]
against = "mean"

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 22.0]
against = "mean"

[[goal]]
figure = "bench_hits_per_cycle"
min = 2.0

# outline at 52% utilization in the strip: 5647.68 um wide, strip of 47 rows (177.66 um), 1598.94 um high
[[goal]]
figure = "die_area_um2"
max = 9031000
