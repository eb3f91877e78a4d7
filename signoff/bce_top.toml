include = "signoff/bce_top.limits.toml"
design = "designs/bce_top.json"
patience = 3                     # the routing check of the whole top ran past the default 30 minutes

[vars]
stage = "6_final"
tile_views = "build/bce_tile/views"

[files]
synth = "build/bce_top/1_synth/bce_top.v"
def = "build/bce_top/$stage/bce_top.def"
gds = "build/bce_top/$stage/bce_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/bce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bce_top_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "bce_tile"
lef = "$tile_views/bce_tile.lef"
gds = "build/bce_tile/6_final/bce_tile.gds"
lib = { slow = "$tile_views/bce_tile_slow.lib", typical = "$tile_views/bce_tile_typical.lib", fast = "$tile_views/bce_tile_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets from outside, each taken in by a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_segment.stable"]
reason = "the top segment's stable flag, taken into clk by the config stage's two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_segment.shadow"]
to = ["u_config.staged"]
reason = "the staged copy loads the shadow registers only while the synchronized stable flag is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_toggle", "u_ring.configured", "u_ring.u_reset_sync.q"]
reason = "single ring_clk bits taken into clk by two flops each: the update-return toggle, the configured flag and the synchronized ring reset"

[[allow]]
what = "unread_input"
names = ["pix_data[48]", "pix_data[49]", "pix_data[50]", "pix_data[51]", "pix_data[52]", "pix_data[53]", "pix_data[54]",
         "pix_data[55]", "pix_data[56]", "pix_data[57]", "pix_data[58]", "pix_data[59]", "pix_data[60]", "pix_data[61]",
         "pix_data[62]", "pix_data[63]"]
reason = "the alpha half of each pixel is dropped"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[goal]]
figure = "clock_latency_ns"
max = 0.595

[[goal]]
figure = "clock_skew_ns"
max = 0.100

# bumps at a 50 um pitch on each rail, each a row of feed points on the M9 strap under its 16 um pad;
# scripts/bump_sources.py writes them from the placed top
[power]
sources.VDD = [
  ["M9", 35, 12.2], ["M9", 35, 16.2], ["M9", 35, 20.2], ["M9", 35, 24.2], ["M9", 35, 28.2],
  ["M9", 35, 62.2], ["M9", 35, 66.2], ["M9", 35, 70.2], ["M9", 35, 74.2], ["M9", 35, 78.2],
  ["M9", 35, 112.2], ["M9", 35, 116.2], ["M9", 35, 120.2],
  ["M9", 85, 12.2], ["M9", 85, 16.2], ["M9", 85, 20.2], ["M9", 85, 24.2], ["M9", 85, 28.2],
  ["M9", 85, 62.2], ["M9", 85, 66.2], ["M9", 85, 70.2], ["M9", 85, 74.2], ["M9", 85, 78.2],
  ["M9", 85, 112.2], ["M9", 85, 116.2], ["M9", 85, 120.2],
  ["M9", 135, 12.2], ["M9", 135, 16.2], ["M9", 135, 20.2], ["M9", 135, 24.2], ["M9", 135, 28.2],
  ["M9", 135, 62.2], ["M9", 135, 66.2], ["M9", 135, 70.2], ["M9", 135, 74.2], ["M9", 135, 78.2],
  ["M9", 135, 112.2], ["M9", 135, 116.2], ["M9", 135, 120.2],
  ["M9", 185, 12.2], ["M9", 185, 16.2], ["M9", 185, 20.2], ["M9", 185, 24.2], ["M9", 185, 28.2],
  ["M9", 185, 62.2], ["M9", 185, 66.2], ["M9", 185, 70.2], ["M9", 185, 74.2], ["M9", 185, 78.2],
  ["M9", 185, 112.2], ["M9", 185, 116.2], ["M9", 185, 120.2],
  ["M9", 235, 12.2], ["M9", 235, 16.2], ["M9", 235, 20.2], ["M9", 235, 24.2], ["M9", 235, 28.2],
  ["M9", 235, 62.2], ["M9", 235, 66.2], ["M9", 235, 70.2], ["M9", 235, 74.2], ["M9", 235, 78.2],
  ["M9", 235, 112.2], ["M9", 235, 116.2], ["M9", 235, 120.2],
  ["M9", 285, 12.2], ["M9", 285, 16.2], ["M9", 285, 20.2], ["M9", 285, 24.2], ["M9", 285, 28.2],
  ["M9", 285, 62.2], ["M9", 285, 66.2], ["M9", 285, 70.2], ["M9", 285, 74.2], ["M9", 285, 78.2],
  ["M9", 285, 112.2], ["M9", 285, 116.2], ["M9", 285, 120.2],
  ["M9", 335, 12.2], ["M9", 335, 16.2], ["M9", 335, 20.2], ["M9", 335, 24.2], ["M9", 335, 28.2],
  ["M9", 335, 62.2], ["M9", 335, 66.2], ["M9", 335, 70.2], ["M9", 335, 74.2], ["M9", 335, 78.2],
  ["M9", 335, 112.2], ["M9", 335, 116.2], ["M9", 335, 120.2],
  ["M9", 385, 12.2], ["M9", 385, 16.2], ["M9", 385, 20.2], ["M9", 385, 24.2], ["M9", 385, 28.2],
  ["M9", 385, 62.2], ["M9", 385, 66.2], ["M9", 385, 70.2], ["M9", 385, 74.2], ["M9", 385, 78.2],
  ["M9", 385, 112.2], ["M9", 385, 116.2], ["M9", 385, 120.2],
  ["M9", 435, 12.2], ["M9", 435, 16.2], ["M9", 435, 20.2], ["M9", 435, 24.2], ["M9", 435, 28.2],
  ["M9", 435, 62.2], ["M9", 435, 66.2], ["M9", 435, 70.2], ["M9", 435, 74.2], ["M9", 435, 78.2],
  ["M9", 435, 112.2], ["M9", 435, 116.2], ["M9", 435, 120.2],
  ["M9", 485, 12.2], ["M9", 485, 16.2], ["M9", 485, 20.2], ["M9", 485, 24.2], ["M9", 485, 28.2],
  ["M9", 485, 62.2], ["M9", 485, 66.2], ["M9", 485, 70.2], ["M9", 485, 74.2], ["M9", 485, 78.2],
  ["M9", 535, 12.2], ["M9", 535, 16.2], ["M9", 535, 20.2], ["M9", 535, 24.2], ["M9", 535, 28.2],
  ["M9", 535, 62.2], ["M9", 535, 66.2], ["M9", 535, 70.2], ["M9", 535, 74.2], ["M9", 535, 78.2],
  ["M9", 535, 112.2], ["M9", 535, 116.2], ["M9", 535, 120.2],
  ["M9", 585, 12.2], ["M9", 585, 16.2], ["M9", 585, 20.2], ["M9", 585, 24.2], ["M9", 585, 28.2],
  ["M9", 585, 62.2], ["M9", 585, 66.2], ["M9", 585, 70.2], ["M9", 585, 74.2], ["M9", 585, 78.2],
  ["M9", 585, 112.2], ["M9", 585, 116.2], ["M9", 585, 120.2],
  ["M9", 635, 12.2], ["M9", 635, 16.2], ["M9", 635, 20.2], ["M9", 635, 24.2], ["M9", 635, 28.2],
  ["M9", 635, 62.2], ["M9", 635, 66.2], ["M9", 635, 70.2], ["M9", 635, 74.2], ["M9", 635, 78.2],
  ["M9", 635, 112.2], ["M9", 635, 116.2], ["M9", 635, 120.2],
  ["M9", 685, 12.2], ["M9", 685, 16.2], ["M9", 685, 20.2], ["M9", 685, 24.2], ["M9", 685, 28.2],
  ["M9", 685, 62.2], ["M9", 685, 66.2], ["M9", 685, 70.2], ["M9", 685, 74.2], ["M9", 685, 78.2],
  ["M9", 685, 112.2], ["M9", 685, 116.2], ["M9", 685, 120.2],
]
sources.VSS = [
  ["M9", 10, 37.2], ["M9", 10, 41.2], ["M9", 10, 45.2], ["M9", 10, 49.2], ["M9", 10, 53.2],
  ["M9", 10, 87.2], ["M9", 10, 91.2], ["M9", 10, 95.2], ["M9", 10, 99.2], ["M9", 10, 103.2],
  ["M9", 60, 37.2], ["M9", 60, 41.2], ["M9", 60, 45.2], ["M9", 60, 49.2], ["M9", 60, 53.2],
  ["M9", 60, 87.2], ["M9", 60, 91.2], ["M9", 60, 95.2], ["M9", 60, 99.2], ["M9", 60, 103.2],
  ["M9", 110, 37.2], ["M9", 110, 41.2], ["M9", 110, 45.2], ["M9", 110, 49.2], ["M9", 110, 53.2],
  ["M9", 110, 87.2], ["M9", 110, 91.2], ["M9", 110, 95.2], ["M9", 110, 99.2], ["M9", 110, 103.2],
  ["M9", 160, 37.2], ["M9", 160, 41.2], ["M9", 160, 45.2], ["M9", 160, 49.2], ["M9", 160, 53.2],
  ["M9", 160, 87.2], ["M9", 160, 91.2], ["M9", 160, 95.2], ["M9", 160, 99.2], ["M9", 160, 103.2],
  ["M9", 210, 37.2], ["M9", 210, 41.2], ["M9", 210, 45.2], ["M9", 210, 49.2], ["M9", 210, 53.2],
  ["M9", 210, 87.2], ["M9", 210, 91.2], ["M9", 210, 95.2], ["M9", 210, 99.2], ["M9", 210, 103.2],
  ["M9", 260, 37.2], ["M9", 260, 41.2], ["M9", 260, 45.2], ["M9", 260, 49.2], ["M9", 260, 53.2],
  ["M9", 260, 87.2], ["M9", 260, 91.2], ["M9", 260, 95.2], ["M9", 260, 99.2], ["M9", 260, 103.2],
  ["M9", 310, 37.2], ["M9", 310, 41.2], ["M9", 310, 45.2], ["M9", 310, 49.2], ["M9", 310, 53.2],
  ["M9", 310, 87.2], ["M9", 310, 91.2], ["M9", 310, 95.2], ["M9", 310, 99.2], ["M9", 310, 103.2],
  ["M9", 360, 37.2], ["M9", 360, 41.2], ["M9", 360, 45.2], ["M9", 360, 49.2], ["M9", 360, 53.2],
  ["M9", 360, 87.2], ["M9", 360, 91.2], ["M9", 360, 95.2], ["M9", 360, 99.2], ["M9", 360, 103.2],
  ["M9", 410, 37.2], ["M9", 410, 41.2], ["M9", 410, 45.2], ["M9", 410, 49.2], ["M9", 410, 53.2],
  ["M9", 410, 87.2], ["M9", 410, 91.2], ["M9", 410, 95.2], ["M9", 410, 99.2], ["M9", 410, 103.2],
  ["M9", 460, 37.2], ["M9", 460, 41.2], ["M9", 460, 45.2], ["M9", 460, 49.2], ["M9", 460, 53.2],
  ["M9", 460, 87.2], ["M9", 460, 91.2], ["M9", 460, 95.2], ["M9", 460, 99.2], ["M9", 460, 103.2],
  ["M9", 510, 37.2], ["M9", 510, 41.2], ["M9", 510, 45.2], ["M9", 510, 49.2], ["M9", 510, 53.2],
  ["M9", 510, 87.2], ["M9", 510, 91.2], ["M9", 510, 95.2], ["M9", 510, 99.2], ["M9", 510, 103.2],
  ["M9", 560, 37.2], ["M9", 560, 41.2], ["M9", 560, 45.2], ["M9", 560, 49.2], ["M9", 560, 53.2],
  ["M9", 560, 87.2], ["M9", 560, 91.2], ["M9", 560, 95.2], ["M9", 560, 99.2], ["M9", 560, 103.2],
  ["M9", 610, 37.2], ["M9", 610, 41.2], ["M9", 610, 45.2], ["M9", 610, 49.2], ["M9", 610, 53.2],
  ["M9", 610, 87.2], ["M9", 610, 91.2], ["M9", 610, 95.2], ["M9", 610, 99.2], ["M9", 610, 103.2],
  ["M9", 660, 37.2], ["M9", 660, 41.2], ["M9", 660, 45.2], ["M9", 660, 49.2], ["M9", 660, 53.2],
  ["M9", 660, 87.2], ["M9", 660, 91.2], ["M9", 660, 95.2], ["M9", 660, 99.2], ["M9", 660, 103.2],
  ["M9", 710, 37.2], ["M9", 710, 41.2], ["M9", 710, 45.2], ["M9", 710, 49.2], ["M9", 710, 53.2],
  ["M9", 710, 87.2], ["M9", 710, 91.2], ["M9", 710, 95.2], ["M9", 710, 99.2], ["M9", 710, 103.2],
]
