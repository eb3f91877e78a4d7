# Featherback-BCE search tile: the specification's limits for the hardened partition
kind = "block"
kit = "asap7"
cells = 52000              # twice the planned 26,000 cells a tile

[limits]
ir_drop_pct = 0.5          # the tile's share of the 3% static drop a rail; the top has 2.5

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833          # 1.2 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0            # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0           # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"
max = 12400                # final cells of about 6,460 um2, 7% below release 1.3, at 58% of the core less the 400 um2 keep-out with a 3% margin, 176.04 um high

[[goal]]
figure = "power_mw"
max = 16.1                 # at 1.2 GHz: release 1.4's 14.05 mW at 1.1 GHz scaled by the clock is about 15.3 mW
