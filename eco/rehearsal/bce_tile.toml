include = "signoff/bce_tile.limits.toml"
name = "bce_tile-rehearsal"
design = "eco/rehearsal/bce_tile.json"

[files]
synth = "build/rehearsal/1_synth/bce_tile.v"
def = "build/bce_tile/eco_rehearsal/bce_tile.def"
gds = "build/bce_tile/eco_rehearsal/bce_tile.gds"

# the cells, their places, the tile's edges and the straps' layers stay as released
[frozen]
start = "build/bce_tile/6_final/bce_tile.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "V4", "V5", "V6"]
reason = "a metal-only change on the placed spares, routed below M5"

[[extra_bench]]
top = "bce_rehearsal_tb"
files = ["build/rehearsal/rtl/bce_sram_128x64.sv", "build/rehearsal/rtl/bce_pixel_port.sv",
         "build/rehearsal/rtl/bce_addr_fifo.sv", "build/rehearsal/rtl/bce_feeder.sv",
         "build/rehearsal/rtl/bce_ring_top.sv", "build/rehearsal/rtl/bce_epoch.sv",
         "build/rehearsal/rtl/bce_one_region_map.sv", "build/rehearsal/rtl/bce_one_region_store.sv",
         "build/rehearsal/rtl/bce_one_region_bounds.sv", "build/rehearsal/rtl/bce_one_region_quantize.sv",
         "build/rehearsal/rtl/bce_one_region_unquantize.sv", "build/rehearsal/rtl/bce_one_region_lane.sv",
         "build/rehearsal/rtl/bce_one_region.sv", "build/rehearsal/rtl/bce_packer.sv",
         "build/rehearsal/rtl/bce_output_buffer.sv", "build/rehearsal/rtl/bce_block_port.sv",
         "build/rehearsal/rtl/bce_top.sv", "tb/bce_port_checker.sv", "eco/rehearsal/rehearsal_tb.sv"]
plusargs = ["+test=directed"]

[[mode]]
name = "func"
sdc = ["constraints/bce_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bce_tile_shift.sdc"]

# the top's SRAMs, which the tile's bench simulates around it
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# neighbor links, flop to flop across the channel
[[timing.port]]
name = ["tex_in_*", "cand_in_*", "ret_in_*", "rst_in", "ring_in_*", "ring_ret_in_*", "ring_rst_in", "scan_east_in*", "scan_west_in*"]
input_ns = [-0.06, 0.30]         # a neighbor's clock may arrive 60 ps before this tile's mean

[[timing.port]]
name = ["tex_out_*", "cand_out_*", "ret_out_*", "rst_out", "ring_out_*", "ring_ret_out_*", "ring_rst_out", "scan_east_out*", "scan_west_out*"]
output_ns = [0.0, 0.30]

# scan enable, free in shift and fed through to the next tile: 40% of the shift period on each side
[[timing.port]]
name = ["scan_en_in"]
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_en_out"]
modes = ["shift"]
output_pct = [0, 40]

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_segment.stable"]
reason = "the segment's stable flag, taken into clk by the config stage's two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_segment.shadow"]
to = ["u_config_stage.staged"]
reason = "the staged copy loads the shadow registers only while the synchronized stable flag is high"

[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "tied off at the top and never changes while the tile runs"

[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_east_in*", "scan_east_out*", "scan_west_in*", "scan_west_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[goal]]
figure = "clock_latency_ns"
max = 0.200                      # the tile's share of the 595 ps insertion limit

[[goal]]
figure = "clock_skew_ns"
max = 0.040                      # the tile's share of the 100 ps skew limit
