include = "signoff/bce_top.limits.toml"
design = "designs/bce_top.json"

[files]
synth = "build/bce_top/1_synth/bce_top.v"
def = "build/bce_top/6_final/bce_top.def"
gds = "build/bce_top/6_final/bce_top.gds"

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
lef = "build/bce_tile/views/bce_tile.lef"
gds = "build/bce_tile/6_final/bce_tile.gds"
lib = { slow = "build/bce_tile/views/bce_tile_slow.lib", typical = "build/bce_tile/views/bce_tile_typical.lib", fast = "build/bce_tile/views/bce_tile_fast.lib" }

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
from = ["u_ring.update_toggle", "u_ring.configured"]
reason = "the update return toggles one ring_clk bit and the first return sets configured, each taken into clk by two flops"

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
