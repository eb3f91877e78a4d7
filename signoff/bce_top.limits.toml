# Featherback-BCE top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 35000              # twice the planned 17,500 cells of the top's own logic

[limits]
ir_drop_pct = 2.5          # the top's share of the 3% static drop a rail; each tile has 0.5

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_128x64 = 1.5 }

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

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = ["blk_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["ring_sdi", "ring_shift", "ring_update", "ring_sdo"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
modes = ["func"]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_block_interval_cycles"
max = 32                   # one block each 32 cycles, sustained: 600 Mpixel/s at 1.2 GHz

[[goal]]
figure = "die_area_um2"
max = 122000               # eight tiles of 12,400 um2 on the 0.432 um pitch grid with their channels, and the west region of release 1.3

[[goal]]
figure = "power_mw"
max = 165.0                # at 1.2 GHz: release 1.4's 146.84 mW at 1.1 GHz scaled by the clock, SRAMs fixed at 9 mW, is about 159 mW
