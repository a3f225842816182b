# Limits of the tile partition, from the specification.
# Port budgets of the partition are the project's own (its configuration).
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                      # ceiling: twice the 18,000-cell estimate

[limits]
ir_drop_pct = 1.5                  # the tile's share of 3% a rail

[routing]
top_layer = "Metal4"               # signals on Metal1 to Metal4
top_supply_layer = "Metal5"        # grid on Metal5

# Compute clock, 140 MHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

# Scan shift at 50 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.21]

# Outline at RTL freeze: 58% utilization of the core, with the row margins
[[goal]]
figure = "die_area_um2"
max = 680000
