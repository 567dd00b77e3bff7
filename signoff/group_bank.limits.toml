# Partition (group bank): the specification's limits.
kind = "block"
kit = "asap7"
cells = 48000                    # twice the planned 24,000

[limits]
ir_drop_pct = 0.4                # partition share of 2.4% at 1.0x functional peak (3% at 1.25x)

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 54% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 21700.0
