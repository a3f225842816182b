# Limits of the block after the dac_safe change: those of cbc_top, unchanged.
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                      # ceiling: twice the 12,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.5                  # the top's share of 3% a rail

[routing]
top_layer = "Metal4"               # signals on Metal1 to Metal4
top_supply_layer = "TopMetal2"     # grid on Metal5, TopMetal1 and TopMetal2

[timing]
max_delay_ns = 7.142               # crossings between fabric_clk and clk: one compute period

# Compute clock, 140 MHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

# Fabric clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.21]

# Scan shift at 50 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.21]

# West: ADC samples
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 2.9]

# North: configuration packets on fabric_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Notch edge: DAC lanes and frame strobe to the serializer
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 3.2]

# Scan shift: every port against the shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

# Throughput: one sample a cycle into every channel
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# Window end at the ADC port to the new word of every channel on the DAC bus
[[goal]]
figure = "bench_update_latency_cycles"
max = 41

# Outline at RTL freeze: six tiles in a row, the L-shaped region at 52% and the notch
[[goal]]
figure = "die_area_um2"
max = 5650000
