export DESIGN = bce_top
include flow/geometry.mk

# synthesis
export SDC_FILE = constraints/bce_top_func.sdc
export SYNTH_BLACKBOXES = bce_tile
export SYNTH_KEEP_MODULES =
export SYNTH_RESETS = rst_n ring_rst_n
export SYNTH_EFFORT = medium
export SYNTH_SLVT_PRICE = 0.2
# 1 keeps every register at the RTL's polarity, 0 lets synthesis store the complement
export SYNTH_SAME_POLARITY = 1

# blocks: the routed tile's abstract and slow view, since the placed abstract lacks the edge wires
# that the top's wires must clear
TILE_VIEWS = build/bce_tile/views
export BLOCK_LEF_FILES = $(TILE_VIEWS)/bce_tile.lef
export BLOCK_LIB_FILES = $(TILE_VIEWS)/bce_tile_slow.lib

# floorplan
# growth from synthesis to the final layout, measured on the first build of release 1.4's cells on the narrower tile: the final
# top cells of 4,268.2 um2 over their 2,931.6 um2 synthesized
export FINAL_AREA_GROWTH = 1.456
export CORE_UTILIZATION = 52
# the west region of release 1.4, frozen so that the outline, the tile origins, the keep-out and the
# bump feed points stay where they are while the window allows
export WEST_WIDTH = 72.630
export CHANNEL_WIDTH = 5.4
export TILE_INSTANCES = u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7
export INPUT_SRAMS = u_feeder.*
export OUTPUT_SRAMS = u_output_buffer.*
export SRAM_SPACING = 1.08
export SRAM_HALO = 2.0
export MONITOR_SHARE = 0.6667
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FLOORPLAN_TCL = flow/top_floorplan.tcl
export IO_CONSTRAINTS = flow/top_pins.tcl
export PDN_TCL = flow/top_pdn.tcl
LEVEL_FLOORPLAN_SETTINGS = WEST_WIDTH CHANNEL_WIDTH TILE_INSTANCES INPUT_SRAMS OUTPUT_SRAMS SRAM_SPACING SRAM_HALO \
  MONITOR_SHARE

# scan: each chain ends in a top segment behind tile 0's westbound output
export SCAN_ENABLE_PORT = scan_en
export SCAN_SEGMENTS = $(strip clk {$(foreach chain,0 1 2 3 4 5 6 7,\
  {$(chain) west u_tile_0/scan_west_out[$(chain)] scan_out[$(chain)]})}\
  ring_clk {{8 west u_tile_0/scan_west_out[8] scan_out[8]}})

# placement
export BUFFER_PORTS = 1
export INPUT_BUFFER_CELL = BUFx2_ASAP7_75t_L
export OUTPUT_BUFFER_CELL = BUFx4_ASAP7_75t_L
export PLACE_DENSITY = 0.60

# spare grid over the west region's logic rows, on the tile's pitch
export SPARE_COLUMNS = 3
export SPARE_ROWS = 12

# clock tree: each SRAM's clock pin joins a leaf, and leaves of 40 sinks took it over the slew limit
export CTS_CLUSTER_SIZE = 32
export CTS_CLUSTER_DIAMETER = 30

# equivalence
export SCAN_OUTPUTS = scan_out*
export EQUIV_CONSTANTS = scan_en: 0
export EQUIV_CLOCKS = clk ring_clk
