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

# bumps at a 50 um pitch on each rail, each a row of feed points on every M9 strap under its 16 um pad;
# scripts/bump_sources.py writes them from the placed top
[power]
sources.VDD = [
  ["M9", 5, 30.02], ["M9", 5, 34.02], ["M9", 5, 38.02], ["M9", 5, 42.02], ["M9", 5, 46.02],
  ["M9", 5, 80.02], ["M9", 5, 84.02], ["M9", 5, 88.02], ["M9", 5, 92.02], ["M9", 5, 96.02],
  ["M9", 5, 130.02], ["M9", 5, 134.02], ["M9", 5, 138.02], ["M9", 5, 142.02], ["M9", 5, 146.02],
  ["M9", 10, 30.02], ["M9", 10, 34.02], ["M9", 10, 38.02], ["M9", 10, 42.02], ["M9", 10, 46.02],
  ["M9", 10, 80.02], ["M9", 10, 84.02], ["M9", 10, 88.02], ["M9", 10, 92.02], ["M9", 10, 96.02],
  ["M9", 10, 130.02], ["M9", 10, 134.02], ["M9", 10, 138.02], ["M9", 10, 142.02], ["M9", 10, 146.02],
  ["M9", 15, 30.02], ["M9", 15, 34.02], ["M9", 15, 38.02], ["M9", 15, 42.02], ["M9", 15, 46.02],
  ["M9", 15, 80.02], ["M9", 15, 84.02], ["M9", 15, 88.02], ["M9", 15, 92.02], ["M9", 15, 96.02],
  ["M9", 15, 130.02], ["M9", 15, 134.02], ["M9", 15, 138.02], ["M9", 15, 142.02], ["M9", 15, 146.02],
  ["M9", 55, 30.02], ["M9", 55, 34.02], ["M9", 55, 38.02], ["M9", 55, 42.02], ["M9", 55, 46.02],
  ["M9", 55, 80.02], ["M9", 55, 84.02], ["M9", 55, 88.02], ["M9", 55, 92.02], ["M9", 55, 96.02],
  ["M9", 55, 130.02], ["M9", 55, 134.02], ["M9", 55, 138.02], ["M9", 55, 142.02], ["M9", 55, 146.02],
  ["M9", 60, 30.02], ["M9", 60, 34.02], ["M9", 60, 38.02], ["M9", 60, 42.02], ["M9", 60, 46.02],
  ["M9", 60, 80.02], ["M9", 60, 84.02], ["M9", 60, 88.02], ["M9", 60, 92.02], ["M9", 60, 96.02],
  ["M9", 60, 130.02], ["M9", 60, 134.02], ["M9", 60, 138.02], ["M9", 60, 142.02], ["M9", 60, 146.02],
  ["M9", 65, 30.02], ["M9", 65, 34.02], ["M9", 65, 38.02], ["M9", 65, 42.02], ["M9", 65, 46.02],
  ["M9", 65, 80.02], ["M9", 65, 84.02], ["M9", 65, 88.02], ["M9", 65, 92.02], ["M9", 65, 96.02],
  ["M9", 65, 130.02], ["M9", 65, 134.02], ["M9", 65, 138.02], ["M9", 65, 142.02], ["M9", 65, 146.02],
  ["M9", 105, 30.02], ["M9", 105, 34.02], ["M9", 105, 38.02], ["M9", 105, 42.02], ["M9", 105, 46.02],
  ["M9", 105, 80.02], ["M9", 105, 84.02], ["M9", 105, 88.02], ["M9", 105, 92.02], ["M9", 105, 96.02],
  ["M9", 105, 130.02], ["M9", 105, 134.02], ["M9", 105, 138.02], ["M9", 105, 142.02], ["M9", 105, 146.02],
  ["M9", 110, 30.02], ["M9", 110, 34.02], ["M9", 110, 38.02], ["M9", 110, 42.02], ["M9", 110, 46.02],
  ["M9", 110, 80.02], ["M9", 110, 84.02], ["M9", 110, 88.02], ["M9", 110, 92.02], ["M9", 110, 96.02],
  ["M9", 110, 130.02], ["M9", 110, 134.02], ["M9", 110, 138.02], ["M9", 110, 142.02], ["M9", 110, 146.02],
  ["M9", 115, 30.02], ["M9", 115, 34.02], ["M9", 115, 38.02], ["M9", 115, 42.02], ["M9", 115, 46.02],
  ["M9", 115, 80.02], ["M9", 115, 84.02], ["M9", 115, 88.02], ["M9", 115, 92.02], ["M9", 115, 96.02],
  ["M9", 115, 130.02], ["M9", 115, 134.02], ["M9", 115, 138.02], ["M9", 115, 142.02], ["M9", 115, 146.02],
  ["M9", 155, 30.02], ["M9", 155, 34.02], ["M9", 155, 38.02], ["M9", 155, 42.02], ["M9", 155, 46.02],
  ["M9", 155, 80.02], ["M9", 155, 84.02], ["M9", 155, 88.02], ["M9", 155, 92.02], ["M9", 155, 96.02],
  ["M9", 155, 130.02], ["M9", 155, 134.02], ["M9", 155, 138.02], ["M9", 155, 142.02], ["M9", 155, 146.02],
  ["M9", 160, 30.02], ["M9", 160, 34.02], ["M9", 160, 38.02], ["M9", 160, 42.02], ["M9", 160, 46.02],
  ["M9", 160, 80.02], ["M9", 160, 84.02], ["M9", 160, 88.02], ["M9", 160, 92.02], ["M9", 160, 96.02],
  ["M9", 160, 130.02], ["M9", 160, 134.02], ["M9", 160, 138.02], ["M9", 160, 142.02], ["M9", 160, 146.02],
  ["M9", 165, 30.02], ["M9", 165, 34.02], ["M9", 165, 38.02], ["M9", 165, 42.02], ["M9", 165, 46.02],
  ["M9", 165, 80.02], ["M9", 165, 84.02], ["M9", 165, 88.02], ["M9", 165, 92.02], ["M9", 165, 96.02],
  ["M9", 165, 130.02], ["M9", 165, 134.02], ["M9", 165, 138.02], ["M9", 165, 142.02], ["M9", 165, 146.02],
  ["M9", 205, 30.02], ["M9", 205, 34.02], ["M9", 205, 38.02], ["M9", 205, 42.02], ["M9", 205, 46.02],
  ["M9", 205, 80.02], ["M9", 205, 84.02], ["M9", 205, 88.02], ["M9", 205, 92.02], ["M9", 205, 96.02],
  ["M9", 205, 130.02], ["M9", 205, 134.02], ["M9", 205, 138.02], ["M9", 205, 142.02], ["M9", 205, 146.02],
  ["M9", 210, 30.02], ["M9", 210, 34.02], ["M9", 210, 38.02], ["M9", 210, 42.02], ["M9", 210, 46.02],
  ["M9", 210, 80.02], ["M9", 210, 84.02], ["M9", 210, 88.02], ["M9", 210, 92.02], ["M9", 210, 96.02],
  ["M9", 210, 130.02], ["M9", 210, 134.02], ["M9", 210, 138.02], ["M9", 210, 142.02], ["M9", 210, 146.02],
  ["M9", 215, 30.02], ["M9", 215, 34.02], ["M9", 215, 38.02], ["M9", 215, 42.02], ["M9", 215, 46.02],
  ["M9", 215, 80.02], ["M9", 215, 84.02], ["M9", 215, 88.02], ["M9", 215, 92.02], ["M9", 215, 96.02],
  ["M9", 215, 130.02], ["M9", 215, 134.02], ["M9", 215, 138.02], ["M9", 215, 142.02], ["M9", 215, 146.02],
  ["M9", 255, 30.02], ["M9", 255, 34.02], ["M9", 255, 38.02], ["M9", 255, 42.02], ["M9", 255, 46.02],
  ["M9", 255, 80.02], ["M9", 255, 84.02], ["M9", 255, 88.02], ["M9", 255, 92.02], ["M9", 255, 96.02],
  ["M9", 255, 130.02], ["M9", 255, 134.02], ["M9", 255, 138.02], ["M9", 255, 142.02], ["M9", 255, 146.02],
  ["M9", 260, 30.02], ["M9", 260, 34.02], ["M9", 260, 38.02], ["M9", 260, 42.02], ["M9", 260, 46.02],
  ["M9", 260, 80.02], ["M9", 260, 84.02], ["M9", 260, 88.02], ["M9", 260, 92.02], ["M9", 260, 96.02],
  ["M9", 260, 130.02], ["M9", 260, 134.02], ["M9", 260, 138.02], ["M9", 260, 142.02], ["M9", 260, 146.02],
  ["M9", 265, 30.02], ["M9", 265, 34.02], ["M9", 265, 38.02], ["M9", 265, 42.02], ["M9", 265, 46.02],
  ["M9", 265, 80.02], ["M9", 265, 84.02], ["M9", 265, 88.02], ["M9", 265, 92.02], ["M9", 265, 96.02],
  ["M9", 265, 130.02], ["M9", 265, 134.02], ["M9", 265, 138.02], ["M9", 265, 142.02], ["M9", 265, 146.02],
  ["M9", 305, 30.02], ["M9", 305, 34.02], ["M9", 305, 38.02], ["M9", 305, 42.02], ["M9", 305, 46.02],
  ["M9", 305, 80.02], ["M9", 305, 84.02], ["M9", 305, 88.02], ["M9", 305, 92.02], ["M9", 305, 96.02],
  ["M9", 305, 130.02], ["M9", 305, 134.02], ["M9", 305, 138.02], ["M9", 305, 142.02], ["M9", 305, 146.02],
  ["M9", 310, 30.02], ["M9", 310, 34.02], ["M9", 310, 38.02], ["M9", 310, 42.02], ["M9", 310, 46.02],
  ["M9", 310, 80.02], ["M9", 310, 84.02], ["M9", 310, 88.02], ["M9", 310, 92.02], ["M9", 310, 96.02],
  ["M9", 310, 130.02], ["M9", 310, 134.02], ["M9", 310, 138.02], ["M9", 310, 142.02], ["M9", 310, 146.02],
  ["M9", 315, 30.02], ["M9", 315, 34.02], ["M9", 315, 38.02], ["M9", 315, 42.02], ["M9", 315, 46.02],
  ["M9", 315, 80.02], ["M9", 315, 84.02], ["M9", 315, 88.02], ["M9", 315, 92.02], ["M9", 315, 96.02],
  ["M9", 315, 130.02], ["M9", 315, 134.02], ["M9", 315, 138.02], ["M9", 315, 142.02], ["M9", 315, 146.02],
  ["M9", 355, 30.02], ["M9", 355, 34.02], ["M9", 355, 38.02], ["M9", 355, 42.02], ["M9", 355, 46.02],
  ["M9", 355, 80.02], ["M9", 355, 84.02], ["M9", 355, 88.02], ["M9", 355, 92.02], ["M9", 355, 96.02],
  ["M9", 355, 130.02], ["M9", 355, 134.02], ["M9", 355, 138.02], ["M9", 355, 142.02], ["M9", 355, 146.02],
  ["M9", 360, 30.02], ["M9", 360, 34.02], ["M9", 360, 38.02], ["M9", 360, 42.02], ["M9", 360, 46.02],
  ["M9", 360, 80.02], ["M9", 360, 84.02], ["M9", 360, 88.02], ["M9", 360, 92.02], ["M9", 360, 96.02],
  ["M9", 360, 130.02], ["M9", 360, 134.02], ["M9", 360, 138.02], ["M9", 360, 142.02], ["M9", 360, 146.02],
  ["M9", 365, 30.02], ["M9", 365, 34.02], ["M9", 365, 38.02], ["M9", 365, 42.02], ["M9", 365, 46.02],
  ["M9", 365, 80.02], ["M9", 365, 84.02], ["M9", 365, 88.02], ["M9", 365, 92.02], ["M9", 365, 96.02],
  ["M9", 365, 130.02], ["M9", 365, 134.02], ["M9", 365, 138.02], ["M9", 365, 142.02], ["M9", 365, 146.02],
  ["M9", 405, 30.02], ["M9", 405, 34.02], ["M9", 405, 38.02], ["M9", 405, 42.02], ["M9", 405, 46.02],
  ["M9", 405, 80.02], ["M9", 405, 84.02], ["M9", 405, 88.02], ["M9", 405, 92.02], ["M9", 405, 96.02],
  ["M9", 405, 130.02], ["M9", 405, 134.02], ["M9", 405, 138.02], ["M9", 405, 142.02], ["M9", 405, 146.02],
  ["M9", 410, 30.02], ["M9", 410, 34.02], ["M9", 410, 38.02], ["M9", 410, 42.02], ["M9", 410, 46.02],
  ["M9", 410, 80.02], ["M9", 410, 84.02], ["M9", 410, 88.02], ["M9", 410, 92.02], ["M9", 410, 96.02],
  ["M9", 410, 130.02], ["M9", 410, 134.02], ["M9", 410, 138.02], ["M9", 410, 142.02], ["M9", 410, 146.02],
  ["M9", 415, 30.02], ["M9", 415, 34.02], ["M9", 415, 38.02], ["M9", 415, 42.02], ["M9", 415, 46.02],
  ["M9", 415, 80.02], ["M9", 415, 84.02], ["M9", 415, 88.02], ["M9", 415, 92.02], ["M9", 415, 96.02],
  ["M9", 415, 130.02], ["M9", 415, 134.02], ["M9", 415, 138.02], ["M9", 415, 142.02], ["M9", 415, 146.02],
  ["M9", 455, 30.02], ["M9", 455, 34.02], ["M9", 455, 38.02], ["M9", 455, 42.02], ["M9", 455, 46.02],
  ["M9", 455, 80.02], ["M9", 455, 84.02], ["M9", 455, 88.02], ["M9", 455, 92.02], ["M9", 455, 96.02],
  ["M9", 455, 130.02], ["M9", 455, 134.02], ["M9", 455, 138.02], ["M9", 455, 142.02], ["M9", 455, 146.02],
  ["M9", 460, 30.02], ["M9", 460, 34.02], ["M9", 460, 38.02], ["M9", 460, 42.02], ["M9", 460, 46.02],
  ["M9", 460, 80.02], ["M9", 460, 84.02], ["M9", 460, 88.02], ["M9", 460, 92.02], ["M9", 460, 96.02],
  ["M9", 460, 130.02], ["M9", 460, 134.02], ["M9", 460, 138.02], ["M9", 460, 142.02], ["M9", 460, 146.02],
  ["M9", 465, 30.02], ["M9", 465, 34.02], ["M9", 465, 38.02], ["M9", 465, 42.02], ["M9", 465, 46.02],
  ["M9", 465, 80.02], ["M9", 465, 84.02], ["M9", 465, 88.02], ["M9", 465, 92.02], ["M9", 465, 96.02],
  ["M9", 465, 130.02], ["M9", 465, 134.02], ["M9", 465, 138.02], ["M9", 465, 142.02], ["M9", 465, 146.02],
  ["M9", 505, 30.02], ["M9", 505, 34.02], ["M9", 505, 38.02], ["M9", 505, 42.02], ["M9", 505, 46.02],
  ["M9", 505, 80.02], ["M9", 505, 84.02], ["M9", 505, 88.02], ["M9", 505, 92.02], ["M9", 505, 96.02],
  ["M9", 505, 130.02], ["M9", 505, 134.02], ["M9", 505, 138.02], ["M9", 505, 142.02], ["M9", 505, 146.02],
  ["M9", 510, 30.02], ["M9", 510, 34.02], ["M9", 510, 38.02], ["M9", 510, 42.02], ["M9", 510, 46.02],
  ["M9", 510, 80.02], ["M9", 510, 84.02], ["M9", 510, 88.02], ["M9", 510, 92.02], ["M9", 510, 96.02],
  ["M9", 510, 130.02], ["M9", 510, 134.02], ["M9", 510, 138.02], ["M9", 510, 142.02], ["M9", 510, 146.02],
  ["M9", 515, 30.02], ["M9", 515, 34.02], ["M9", 515, 38.02], ["M9", 515, 42.02], ["M9", 515, 46.02],
  ["M9", 515, 80.02], ["M9", 515, 84.02], ["M9", 515, 88.02], ["M9", 515, 92.02], ["M9", 515, 96.02],
  ["M9", 515, 130.02], ["M9", 515, 134.02], ["M9", 515, 138.02], ["M9", 515, 142.02], ["M9", 515, 146.02],
  ["M9", 555, 30.02], ["M9", 555, 34.02], ["M9", 555, 38.02], ["M9", 555, 42.02], ["M9", 555, 46.02],
  ["M9", 555, 80.02], ["M9", 555, 84.02], ["M9", 555, 88.02], ["M9", 555, 92.02], ["M9", 555, 96.02],
  ["M9", 555, 130.02], ["M9", 555, 134.02], ["M9", 555, 138.02], ["M9", 555, 142.02], ["M9", 555, 146.02],
  ["M9", 560, 30.02], ["M9", 560, 34.02], ["M9", 560, 38.02], ["M9", 560, 42.02], ["M9", 560, 46.02],
  ["M9", 560, 80.02], ["M9", 560, 84.02], ["M9", 560, 88.02], ["M9", 560, 92.02], ["M9", 560, 96.02],
  ["M9", 560, 130.02], ["M9", 560, 134.02], ["M9", 560, 138.02], ["M9", 560, 142.02], ["M9", 560, 146.02],
  ["M9", 565, 30.02], ["M9", 565, 34.02], ["M9", 565, 38.02], ["M9", 565, 42.02], ["M9", 565, 46.02],
  ["M9", 565, 80.02], ["M9", 565, 84.02], ["M9", 565, 88.02], ["M9", 565, 92.02], ["M9", 565, 96.02],
  ["M9", 565, 130.02], ["M9", 565, 134.02], ["M9", 565, 138.02], ["M9", 565, 142.02], ["M9", 565, 146.02],
  ["M9", 605, 30.02], ["M9", 605, 34.02], ["M9", 605, 38.02], ["M9", 605, 42.02], ["M9", 605, 46.02],
  ["M9", 605, 80.02], ["M9", 605, 84.02], ["M9", 605, 88.02], ["M9", 605, 92.02], ["M9", 605, 96.02],
  ["M9", 605, 130.02], ["M9", 605, 134.02], ["M9", 605, 138.02], ["M9", 605, 142.02], ["M9", 605, 146.02],
  ["M9", 610, 30.02], ["M9", 610, 34.02], ["M9", 610, 38.02], ["M9", 610, 42.02], ["M9", 610, 46.02],
  ["M9", 610, 80.02], ["M9", 610, 84.02], ["M9", 610, 88.02], ["M9", 610, 92.02], ["M9", 610, 96.02],
  ["M9", 610, 130.02], ["M9", 610, 134.02], ["M9", 610, 138.02], ["M9", 610, 142.02], ["M9", 610, 146.02],
  ["M9", 615, 30.02], ["M9", 615, 34.02], ["M9", 615, 38.02], ["M9", 615, 42.02], ["M9", 615, 46.02],
  ["M9", 615, 80.02], ["M9", 615, 84.02], ["M9", 615, 88.02], ["M9", 615, 92.02], ["M9", 615, 96.02],
  ["M9", 615, 130.02], ["M9", 615, 134.02], ["M9", 615, 138.02], ["M9", 615, 142.02], ["M9", 615, 146.02],
  ["M9", 655, 30.02], ["M9", 655, 34.02], ["M9", 655, 38.02], ["M9", 655, 42.02], ["M9", 655, 46.02],
  ["M9", 655, 80.02], ["M9", 655, 84.02], ["M9", 655, 88.02], ["M9", 655, 92.02], ["M9", 655, 96.02],
  ["M9", 655, 130.02], ["M9", 655, 134.02], ["M9", 655, 138.02], ["M9", 655, 142.02], ["M9", 655, 146.02],
  ["M9", 660, 30.02], ["M9", 660, 34.02], ["M9", 660, 38.02], ["M9", 660, 42.02], ["M9", 660, 46.02],
  ["M9", 660, 80.02], ["M9", 660, 84.02], ["M9", 660, 88.02], ["M9", 660, 92.02], ["M9", 660, 96.02],
  ["M9", 660, 130.02], ["M9", 660, 134.02], ["M9", 660, 138.02], ["M9", 660, 142.02], ["M9", 660, 146.02],
  ["M9", 665, 30.02], ["M9", 665, 34.02], ["M9", 665, 38.02], ["M9", 665, 42.02], ["M9", 665, 46.02],
  ["M9", 665, 80.02], ["M9", 665, 84.02], ["M9", 665, 88.02], ["M9", 665, 92.02], ["M9", 665, 96.02],
  ["M9", 665, 130.02], ["M9", 665, 134.02], ["M9", 665, 138.02], ["M9", 665, 142.02], ["M9", 665, 146.02],
]
sources.VSS = [
  ["M9", 30, 5.02], ["M9", 30, 9.02], ["M9", 30, 13.02], ["M9", 30, 17.02], ["M9", 30, 21.02],
  ["M9", 30, 55.02], ["M9", 30, 59.02], ["M9", 30, 63.02], ["M9", 30, 67.02], ["M9", 30, 71.02],
  ["M9", 30, 105.02], ["M9", 30, 109.02], ["M9", 30, 113.02], ["M9", 30, 117.02], ["M9", 30, 121.02],
  ["M9", 30, 155.02], ["M9", 30, 159.02], ["M9", 30, 163.02], ["M9", 30, 167.02], ["M9", 30, 171.02],
  ["M9", 35, 5.02], ["M9", 35, 9.02], ["M9", 35, 13.02], ["M9", 35, 17.02], ["M9", 35, 21.02],
  ["M9", 35, 55.02], ["M9", 35, 59.02], ["M9", 35, 63.02], ["M9", 35, 67.02], ["M9", 35, 71.02],
  ["M9", 35, 105.02], ["M9", 35, 109.02], ["M9", 35, 113.02], ["M9", 35, 117.02], ["M9", 35, 121.02],
  ["M9", 35, 155.02], ["M9", 35, 159.02], ["M9", 35, 163.02], ["M9", 35, 167.02], ["M9", 35, 171.02],
  ["M9", 40, 5.02], ["M9", 40, 9.02], ["M9", 40, 13.02], ["M9", 40, 17.02], ["M9", 40, 21.02],
  ["M9", 40, 55.02], ["M9", 40, 59.02], ["M9", 40, 63.02], ["M9", 40, 67.02], ["M9", 40, 71.02],
  ["M9", 40, 105.02], ["M9", 40, 109.02], ["M9", 40, 113.02], ["M9", 40, 117.02], ["M9", 40, 121.02],
  ["M9", 40, 155.02], ["M9", 40, 159.02], ["M9", 40, 163.02], ["M9", 40, 167.02], ["M9", 40, 171.02],
  ["M9", 80, 5.02], ["M9", 80, 9.02], ["M9", 80, 13.02], ["M9", 80, 17.02], ["M9", 80, 21.02],
  ["M9", 80, 55.02], ["M9", 80, 59.02], ["M9", 80, 63.02], ["M9", 80, 67.02], ["M9", 80, 71.02],
  ["M9", 80, 105.02], ["M9", 80, 109.02], ["M9", 80, 113.02], ["M9", 80, 117.02], ["M9", 80, 121.02],
  ["M9", 80, 155.02], ["M9", 80, 159.02], ["M9", 80, 163.02], ["M9", 80, 167.02], ["M9", 80, 171.02],
  ["M9", 85, 5.02], ["M9", 85, 9.02], ["M9", 85, 13.02], ["M9", 85, 17.02], ["M9", 85, 21.02],
  ["M9", 85, 55.02], ["M9", 85, 59.02], ["M9", 85, 63.02], ["M9", 85, 67.02], ["M9", 85, 71.02],
  ["M9", 85, 105.02], ["M9", 85, 109.02], ["M9", 85, 113.02], ["M9", 85, 117.02], ["M9", 85, 121.02],
  ["M9", 85, 155.02], ["M9", 85, 159.02], ["M9", 85, 163.02], ["M9", 85, 167.02], ["M9", 85, 171.02],
  ["M9", 90, 5.02], ["M9", 90, 9.02], ["M9", 90, 13.02], ["M9", 90, 17.02], ["M9", 90, 21.02],
  ["M9", 90, 55.02], ["M9", 90, 59.02], ["M9", 90, 63.02], ["M9", 90, 67.02], ["M9", 90, 71.02],
  ["M9", 90, 105.02], ["M9", 90, 109.02], ["M9", 90, 113.02], ["M9", 90, 117.02], ["M9", 90, 121.02],
  ["M9", 90, 155.02], ["M9", 90, 159.02], ["M9", 90, 163.02], ["M9", 90, 167.02], ["M9", 90, 171.02],
  ["M9", 130, 5.02], ["M9", 130, 9.02], ["M9", 130, 13.02], ["M9", 130, 17.02], ["M9", 130, 21.02],
  ["M9", 130, 55.02], ["M9", 130, 59.02], ["M9", 130, 63.02], ["M9", 130, 67.02], ["M9", 130, 71.02],
  ["M9", 130, 105.02], ["M9", 130, 109.02], ["M9", 130, 113.02], ["M9", 130, 117.02], ["M9", 130, 121.02],
  ["M9", 130, 155.02], ["M9", 130, 159.02], ["M9", 130, 163.02], ["M9", 130, 167.02], ["M9", 130, 171.02],
  ["M9", 135, 5.02], ["M9", 135, 9.02], ["M9", 135, 13.02], ["M9", 135, 17.02], ["M9", 135, 21.02],
  ["M9", 135, 55.02], ["M9", 135, 59.02], ["M9", 135, 63.02], ["M9", 135, 67.02], ["M9", 135, 71.02],
  ["M9", 135, 105.02], ["M9", 135, 109.02], ["M9", 135, 113.02], ["M9", 135, 117.02], ["M9", 135, 121.02],
  ["M9", 135, 155.02], ["M9", 135, 159.02], ["M9", 135, 163.02], ["M9", 135, 167.02], ["M9", 135, 171.02],
  ["M9", 140, 5.02], ["M9", 140, 9.02], ["M9", 140, 13.02], ["M9", 140, 17.02], ["M9", 140, 21.02],
  ["M9", 140, 55.02], ["M9", 140, 59.02], ["M9", 140, 63.02], ["M9", 140, 67.02], ["M9", 140, 71.02],
  ["M9", 140, 105.02], ["M9", 140, 109.02], ["M9", 140, 113.02], ["M9", 140, 117.02], ["M9", 140, 121.02],
  ["M9", 140, 155.02], ["M9", 140, 159.02], ["M9", 140, 163.02], ["M9", 140, 167.02], ["M9", 140, 171.02],
  ["M9", 180, 5.02], ["M9", 180, 9.02], ["M9", 180, 13.02], ["M9", 180, 17.02], ["M9", 180, 21.02],
  ["M9", 180, 55.02], ["M9", 180, 59.02], ["M9", 180, 63.02], ["M9", 180, 67.02], ["M9", 180, 71.02],
  ["M9", 180, 105.02], ["M9", 180, 109.02], ["M9", 180, 113.02], ["M9", 180, 117.02], ["M9", 180, 121.02],
  ["M9", 180, 155.02], ["M9", 180, 159.02], ["M9", 180, 163.02], ["M9", 180, 167.02], ["M9", 180, 171.02],
  ["M9", 185, 5.02], ["M9", 185, 9.02], ["M9", 185, 13.02], ["M9", 185, 17.02], ["M9", 185, 21.02],
  ["M9", 185, 55.02], ["M9", 185, 59.02], ["M9", 185, 63.02], ["M9", 185, 67.02], ["M9", 185, 71.02],
  ["M9", 185, 105.02], ["M9", 185, 109.02], ["M9", 185, 113.02], ["M9", 185, 117.02], ["M9", 185, 121.02],
  ["M9", 185, 155.02], ["M9", 185, 159.02], ["M9", 185, 163.02], ["M9", 185, 167.02], ["M9", 185, 171.02],
  ["M9", 190, 5.02], ["M9", 190, 9.02], ["M9", 190, 13.02], ["M9", 190, 17.02], ["M9", 190, 21.02],
  ["M9", 190, 55.02], ["M9", 190, 59.02], ["M9", 190, 63.02], ["M9", 190, 67.02], ["M9", 190, 71.02],
  ["M9", 190, 105.02], ["M9", 190, 109.02], ["M9", 190, 113.02], ["M9", 190, 117.02], ["M9", 190, 121.02],
  ["M9", 190, 155.02], ["M9", 190, 159.02], ["M9", 190, 163.02], ["M9", 190, 167.02], ["M9", 190, 171.02],
  ["M9", 230, 5.02], ["M9", 230, 9.02], ["M9", 230, 13.02], ["M9", 230, 17.02], ["M9", 230, 21.02],
  ["M9", 230, 55.02], ["M9", 230, 59.02], ["M9", 230, 63.02], ["M9", 230, 67.02], ["M9", 230, 71.02],
  ["M9", 230, 105.02], ["M9", 230, 109.02], ["M9", 230, 113.02], ["M9", 230, 117.02], ["M9", 230, 121.02],
  ["M9", 230, 155.02], ["M9", 230, 159.02], ["M9", 230, 163.02], ["M9", 230, 167.02], ["M9", 230, 171.02],
  ["M9", 235, 5.02], ["M9", 235, 9.02], ["M9", 235, 13.02], ["M9", 235, 17.02], ["M9", 235, 21.02],
  ["M9", 235, 55.02], ["M9", 235, 59.02], ["M9", 235, 63.02], ["M9", 235, 67.02], ["M9", 235, 71.02],
  ["M9", 235, 105.02], ["M9", 235, 109.02], ["M9", 235, 113.02], ["M9", 235, 117.02], ["M9", 235, 121.02],
  ["M9", 235, 155.02], ["M9", 235, 159.02], ["M9", 235, 163.02], ["M9", 235, 167.02], ["M9", 235, 171.02],
  ["M9", 240, 5.02], ["M9", 240, 9.02], ["M9", 240, 13.02], ["M9", 240, 17.02], ["M9", 240, 21.02],
  ["M9", 240, 55.02], ["M9", 240, 59.02], ["M9", 240, 63.02], ["M9", 240, 67.02], ["M9", 240, 71.02],
  ["M9", 240, 105.02], ["M9", 240, 109.02], ["M9", 240, 113.02], ["M9", 240, 117.02], ["M9", 240, 121.02],
  ["M9", 240, 155.02], ["M9", 240, 159.02], ["M9", 240, 163.02], ["M9", 240, 167.02], ["M9", 240, 171.02],
  ["M9", 280, 5.02], ["M9", 280, 9.02], ["M9", 280, 13.02], ["M9", 280, 17.02], ["M9", 280, 21.02],
  ["M9", 280, 55.02], ["M9", 280, 59.02], ["M9", 280, 63.02], ["M9", 280, 67.02], ["M9", 280, 71.02],
  ["M9", 280, 105.02], ["M9", 280, 109.02], ["M9", 280, 113.02], ["M9", 280, 117.02], ["M9", 280, 121.02],
  ["M9", 280, 155.02], ["M9", 280, 159.02], ["M9", 280, 163.02], ["M9", 280, 167.02], ["M9", 280, 171.02],
  ["M9", 285, 5.02], ["M9", 285, 9.02], ["M9", 285, 13.02], ["M9", 285, 17.02], ["M9", 285, 21.02],
  ["M9", 285, 55.02], ["M9", 285, 59.02], ["M9", 285, 63.02], ["M9", 285, 67.02], ["M9", 285, 71.02],
  ["M9", 285, 105.02], ["M9", 285, 109.02], ["M9", 285, 113.02], ["M9", 285, 117.02], ["M9", 285, 121.02],
  ["M9", 285, 155.02], ["M9", 285, 159.02], ["M9", 285, 163.02], ["M9", 285, 167.02], ["M9", 285, 171.02],
  ["M9", 290, 5.02], ["M9", 290, 9.02], ["M9", 290, 13.02], ["M9", 290, 17.02], ["M9", 290, 21.02],
  ["M9", 290, 55.02], ["M9", 290, 59.02], ["M9", 290, 63.02], ["M9", 290, 67.02], ["M9", 290, 71.02],
  ["M9", 290, 105.02], ["M9", 290, 109.02], ["M9", 290, 113.02], ["M9", 290, 117.02], ["M9", 290, 121.02],
  ["M9", 290, 155.02], ["M9", 290, 159.02], ["M9", 290, 163.02], ["M9", 290, 167.02], ["M9", 290, 171.02],
  ["M9", 330, 5.02], ["M9", 330, 9.02], ["M9", 330, 13.02], ["M9", 330, 17.02], ["M9", 330, 21.02],
  ["M9", 330, 55.02], ["M9", 330, 59.02], ["M9", 330, 63.02], ["M9", 330, 67.02], ["M9", 330, 71.02],
  ["M9", 330, 105.02], ["M9", 330, 109.02], ["M9", 330, 113.02], ["M9", 330, 117.02], ["M9", 330, 121.02],
  ["M9", 330, 155.02], ["M9", 330, 159.02], ["M9", 330, 163.02], ["M9", 330, 167.02], ["M9", 330, 171.02],
  ["M9", 335, 5.02], ["M9", 335, 9.02], ["M9", 335, 13.02], ["M9", 335, 17.02], ["M9", 335, 21.02],
  ["M9", 335, 55.02], ["M9", 335, 59.02], ["M9", 335, 63.02], ["M9", 335, 67.02], ["M9", 335, 71.02],
  ["M9", 335, 105.02], ["M9", 335, 109.02], ["M9", 335, 113.02], ["M9", 335, 117.02], ["M9", 335, 121.02],
  ["M9", 335, 155.02], ["M9", 335, 159.02], ["M9", 335, 163.02], ["M9", 335, 167.02], ["M9", 335, 171.02],
  ["M9", 340, 5.02], ["M9", 340, 9.02], ["M9", 340, 13.02], ["M9", 340, 17.02], ["M9", 340, 21.02],
  ["M9", 340, 55.02], ["M9", 340, 59.02], ["M9", 340, 63.02], ["M9", 340, 67.02], ["M9", 340, 71.02],
  ["M9", 340, 105.02], ["M9", 340, 109.02], ["M9", 340, 113.02], ["M9", 340, 117.02], ["M9", 340, 121.02],
  ["M9", 340, 155.02], ["M9", 340, 159.02], ["M9", 340, 163.02], ["M9", 340, 167.02], ["M9", 340, 171.02],
  ["M9", 380, 5.02], ["M9", 380, 9.02], ["M9", 380, 13.02], ["M9", 380, 17.02], ["M9", 380, 21.02],
  ["M9", 380, 55.02], ["M9", 380, 59.02], ["M9", 380, 63.02], ["M9", 380, 67.02], ["M9", 380, 71.02],
  ["M9", 380, 105.02], ["M9", 380, 109.02], ["M9", 380, 113.02], ["M9", 380, 117.02], ["M9", 380, 121.02],
  ["M9", 380, 155.02], ["M9", 380, 159.02], ["M9", 380, 163.02], ["M9", 380, 167.02], ["M9", 380, 171.02],
  ["M9", 385, 5.02], ["M9", 385, 9.02], ["M9", 385, 13.02], ["M9", 385, 17.02], ["M9", 385, 21.02],
  ["M9", 385, 55.02], ["M9", 385, 59.02], ["M9", 385, 63.02], ["M9", 385, 67.02], ["M9", 385, 71.02],
  ["M9", 385, 105.02], ["M9", 385, 109.02], ["M9", 385, 113.02], ["M9", 385, 117.02], ["M9", 385, 121.02],
  ["M9", 385, 155.02], ["M9", 385, 159.02], ["M9", 385, 163.02], ["M9", 385, 167.02], ["M9", 385, 171.02],
  ["M9", 390, 5.02], ["M9", 390, 9.02], ["M9", 390, 13.02], ["M9", 390, 17.02], ["M9", 390, 21.02],
  ["M9", 390, 55.02], ["M9", 390, 59.02], ["M9", 390, 63.02], ["M9", 390, 67.02], ["M9", 390, 71.02],
  ["M9", 390, 105.02], ["M9", 390, 109.02], ["M9", 390, 113.02], ["M9", 390, 117.02], ["M9", 390, 121.02],
  ["M9", 390, 155.02], ["M9", 390, 159.02], ["M9", 390, 163.02], ["M9", 390, 167.02], ["M9", 390, 171.02],
  ["M9", 430, 5.02], ["M9", 430, 9.02], ["M9", 430, 13.02], ["M9", 430, 17.02], ["M9", 430, 21.02],
  ["M9", 430, 55.02], ["M9", 430, 59.02], ["M9", 430, 63.02], ["M9", 430, 67.02], ["M9", 430, 71.02],
  ["M9", 430, 105.02], ["M9", 430, 109.02], ["M9", 430, 113.02], ["M9", 430, 117.02], ["M9", 430, 121.02],
  ["M9", 430, 155.02], ["M9", 430, 159.02], ["M9", 430, 163.02], ["M9", 430, 167.02], ["M9", 430, 171.02],
  ["M9", 435, 5.02], ["M9", 435, 9.02], ["M9", 435, 13.02], ["M9", 435, 17.02], ["M9", 435, 21.02],
  ["M9", 435, 55.02], ["M9", 435, 59.02], ["M9", 435, 63.02], ["M9", 435, 67.02], ["M9", 435, 71.02],
  ["M9", 435, 105.02], ["M9", 435, 109.02], ["M9", 435, 113.02], ["M9", 435, 117.02], ["M9", 435, 121.02],
  ["M9", 435, 155.02], ["M9", 435, 159.02], ["M9", 435, 163.02], ["M9", 435, 167.02], ["M9", 435, 171.02],
  ["M9", 440, 5.02], ["M9", 440, 9.02], ["M9", 440, 13.02], ["M9", 440, 17.02], ["M9", 440, 21.02],
  ["M9", 440, 55.02], ["M9", 440, 59.02], ["M9", 440, 63.02], ["M9", 440, 67.02], ["M9", 440, 71.02],
  ["M9", 440, 105.02], ["M9", 440, 109.02], ["M9", 440, 113.02], ["M9", 440, 117.02], ["M9", 440, 121.02],
  ["M9", 440, 155.02], ["M9", 440, 159.02], ["M9", 440, 163.02], ["M9", 440, 167.02], ["M9", 440, 171.02],
  ["M9", 480, 5.02], ["M9", 480, 9.02], ["M9", 480, 13.02], ["M9", 480, 17.02], ["M9", 480, 21.02],
  ["M9", 480, 55.02], ["M9", 480, 59.02], ["M9", 480, 63.02], ["M9", 480, 67.02], ["M9", 480, 71.02],
  ["M9", 480, 105.02], ["M9", 480, 109.02], ["M9", 480, 113.02], ["M9", 480, 117.02], ["M9", 480, 121.02],
  ["M9", 480, 155.02], ["M9", 480, 159.02], ["M9", 480, 163.02], ["M9", 480, 167.02], ["M9", 480, 171.02],
  ["M9", 485, 5.02], ["M9", 485, 9.02], ["M9", 485, 13.02], ["M9", 485, 17.02], ["M9", 485, 21.02],
  ["M9", 485, 55.02], ["M9", 485, 59.02], ["M9", 485, 63.02], ["M9", 485, 67.02], ["M9", 485, 71.02],
  ["M9", 485, 105.02], ["M9", 485, 109.02], ["M9", 485, 113.02], ["M9", 485, 117.02], ["M9", 485, 121.02],
  ["M9", 485, 155.02], ["M9", 485, 159.02], ["M9", 485, 163.02], ["M9", 485, 167.02], ["M9", 485, 171.02],
  ["M9", 490, 5.02], ["M9", 490, 9.02], ["M9", 490, 13.02], ["M9", 490, 17.02], ["M9", 490, 21.02],
  ["M9", 490, 55.02], ["M9", 490, 59.02], ["M9", 490, 63.02], ["M9", 490, 67.02], ["M9", 490, 71.02],
  ["M9", 490, 105.02], ["M9", 490, 109.02], ["M9", 490, 113.02], ["M9", 490, 117.02], ["M9", 490, 121.02],
  ["M9", 490, 155.02], ["M9", 490, 159.02], ["M9", 490, 163.02], ["M9", 490, 167.02], ["M9", 490, 171.02],
  ["M9", 530, 5.02], ["M9", 530, 9.02], ["M9", 530, 13.02], ["M9", 530, 17.02], ["M9", 530, 21.02],
  ["M9", 530, 55.02], ["M9", 530, 59.02], ["M9", 530, 63.02], ["M9", 530, 67.02], ["M9", 530, 71.02],
  ["M9", 530, 105.02], ["M9", 530, 109.02], ["M9", 530, 113.02], ["M9", 530, 117.02], ["M9", 530, 121.02],
  ["M9", 530, 155.02], ["M9", 530, 159.02], ["M9", 530, 163.02], ["M9", 530, 167.02], ["M9", 530, 171.02],
  ["M9", 535, 5.02], ["M9", 535, 9.02], ["M9", 535, 13.02], ["M9", 535, 17.02], ["M9", 535, 21.02],
  ["M9", 535, 55.02], ["M9", 535, 59.02], ["M9", 535, 63.02], ["M9", 535, 67.02], ["M9", 535, 71.02],
  ["M9", 535, 105.02], ["M9", 535, 109.02], ["M9", 535, 113.02], ["M9", 535, 117.02], ["M9", 535, 121.02],
  ["M9", 535, 155.02], ["M9", 535, 159.02], ["M9", 535, 163.02], ["M9", 535, 167.02], ["M9", 535, 171.02],
  ["M9", 540, 5.02], ["M9", 540, 9.02], ["M9", 540, 13.02], ["M9", 540, 17.02], ["M9", 540, 21.02],
  ["M9", 540, 55.02], ["M9", 540, 59.02], ["M9", 540, 63.02], ["M9", 540, 67.02], ["M9", 540, 71.02],
  ["M9", 540, 105.02], ["M9", 540, 109.02], ["M9", 540, 113.02], ["M9", 540, 117.02], ["M9", 540, 121.02],
  ["M9", 540, 155.02], ["M9", 540, 159.02], ["M9", 540, 163.02], ["M9", 540, 167.02], ["M9", 540, 171.02],
  ["M9", 580, 5.02], ["M9", 580, 9.02], ["M9", 580, 13.02], ["M9", 580, 17.02], ["M9", 580, 21.02],
  ["M9", 580, 55.02], ["M9", 580, 59.02], ["M9", 580, 63.02], ["M9", 580, 67.02], ["M9", 580, 71.02],
  ["M9", 580, 105.02], ["M9", 580, 109.02], ["M9", 580, 113.02], ["M9", 580, 117.02], ["M9", 580, 121.02],
  ["M9", 580, 155.02], ["M9", 580, 159.02], ["M9", 580, 163.02], ["M9", 580, 167.02], ["M9", 580, 171.02],
  ["M9", 585, 5.02], ["M9", 585, 9.02], ["M9", 585, 13.02], ["M9", 585, 17.02], ["M9", 585, 21.02],
  ["M9", 585, 55.02], ["M9", 585, 59.02], ["M9", 585, 63.02], ["M9", 585, 67.02], ["M9", 585, 71.02],
  ["M9", 585, 105.02], ["M9", 585, 109.02], ["M9", 585, 113.02], ["M9", 585, 117.02], ["M9", 585, 121.02],
  ["M9", 585, 155.02], ["M9", 585, 159.02], ["M9", 585, 163.02], ["M9", 585, 167.02], ["M9", 585, 171.02],
  ["M9", 590, 5.02], ["M9", 590, 9.02], ["M9", 590, 13.02], ["M9", 590, 17.02], ["M9", 590, 21.02],
  ["M9", 590, 55.02], ["M9", 590, 59.02], ["M9", 590, 63.02], ["M9", 590, 67.02], ["M9", 590, 71.02],
  ["M9", 590, 105.02], ["M9", 590, 109.02], ["M9", 590, 113.02], ["M9", 590, 117.02], ["M9", 590, 121.02],
  ["M9", 590, 155.02], ["M9", 590, 159.02], ["M9", 590, 163.02], ["M9", 590, 167.02], ["M9", 590, 171.02],
  ["M9", 630, 5.02], ["M9", 630, 9.02], ["M9", 630, 13.02], ["M9", 630, 17.02], ["M9", 630, 21.02],
  ["M9", 630, 55.02], ["M9", 630, 59.02], ["M9", 630, 63.02], ["M9", 630, 67.02], ["M9", 630, 71.02],
  ["M9", 630, 105.02], ["M9", 630, 109.02], ["M9", 630, 113.02], ["M9", 630, 117.02], ["M9", 630, 121.02],
  ["M9", 630, 155.02], ["M9", 630, 159.02], ["M9", 630, 163.02], ["M9", 630, 167.02], ["M9", 630, 171.02],
  ["M9", 635, 5.02], ["M9", 635, 9.02], ["M9", 635, 13.02], ["M9", 635, 17.02], ["M9", 635, 21.02],
  ["M9", 635, 55.02], ["M9", 635, 59.02], ["M9", 635, 63.02], ["M9", 635, 67.02], ["M9", 635, 71.02],
  ["M9", 635, 105.02], ["M9", 635, 109.02], ["M9", 635, 113.02], ["M9", 635, 117.02], ["M9", 635, 121.02],
  ["M9", 635, 155.02], ["M9", 635, 159.02], ["M9", 635, 163.02], ["M9", 635, 167.02], ["M9", 635, 171.02],
  ["M9", 640, 5.02], ["M9", 640, 9.02], ["M9", 640, 13.02], ["M9", 640, 17.02], ["M9", 640, 21.02],
  ["M9", 640, 55.02], ["M9", 640, 59.02], ["M9", 640, 63.02], ["M9", 640, 67.02], ["M9", 640, 71.02],
  ["M9", 640, 105.02], ["M9", 640, 109.02], ["M9", 640, 113.02], ["M9", 640, 117.02], ["M9", 640, 121.02],
  ["M9", 640, 155.02], ["M9", 640, 159.02], ["M9", 640, 163.02], ["M9", 640, 167.02], ["M9", 640, 171.02],
]

# each tile's gated link outputs hold outside their valid, and its epoch follows the top's
[[fault]]
patch = "tests/faults/texel_output_idle_toggle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/return_output_idle_toggle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/chain_output_ungated.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/epoch_gated.patch"
fails = "bench"
