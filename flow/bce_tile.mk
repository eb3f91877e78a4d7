export DESIGN = bce_tile
include flow/geometry.mk

# synthesis
export SDC_FILE = constraints/bce_tile_func.sdc
export SYNTH_BLACKBOXES =
export SYNTH_KEEP_MODULES =
export SYNTH_RESETS = rst_in ring_rst_in
export SYNTH_EFFORT = medium
export SYNTH_SLVT_PRICE = 0.2
# 1 keeps every register at the RTL's polarity, 0 lets synthesis store the complement
export SYNTH_SAME_POLARITY = 1

# floorplan
# growth from synthesis to the final layout, measured on the area trial build of release 1.4: the final
# tile of 6,383.9 um2 over its 5,003.4 um2 synthesized
export FINAL_AREA_GROWTH = 1.276
export CORE_UTILIZATION = 58
# the outline that the trial build's growth gives, frozen for release 1.4
export DIE_WIDTH = 69.714
export CLOCK_PIN_REACH = 2.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FLOORPLAN_TCL = flow/tile_floorplan.tcl
export IO_CONSTRAINTS = flow/tile_pins.tcl
export PDN_TCL = flow/tile_pdn.tcl
export LINK_PINS_FROM = 4.0
LEVEL_FLOORPLAN_SETTINGS = CLOCK_PIN_REACH LINK_PINS_FROM DIE_WIDTH

# scan
export SCAN_ENABLE_PORT = scan_en_in
export SCAN_SEGMENTS = $(strip clk {$(foreach chain,0 1 2 3 4 5 6 7,\
  {$(chain) east scan_east_in[$(chain)] scan_east_out[$(chain)]}\
  {$(chain) west scan_west_in[$(chain)] scan_west_out[$(chain)]})}\
  ring_clk {{8 east scan_east_in[8] scan_east_out[8]} {8 west scan_west_in[8] scan_west_out[8]}})

# placement
export BUFFER_PORTS = 1
export INPUT_BUFFER_CELL = BUFx2_ASAP7_75t_L
export OUTPUT_BUFFER_CELL = BUFx4_ASAP7_75t_L
export PLACE_DENSITY = 0.70

# spare grid over the core, about 18 x 14.5 um
export SPARE_COLUMNS = 4
export SPARE_ROWS = 12

# abstract: drawn shapes and cuts only in strips along the west and east edges, as deep as the
# clock pins reach, and each owned layer closed between them
export ABSTRACT_EDGE_WIDTH = 2.0

# clock tree: larger sink clusters give the tile fewer hold cells and a smaller spread
export CTS_CLUSTER_SIZE = 40
export CTS_CLUSTER_DIAMETER = 35

# equivalence
export SCAN_OUTPUTS = scan_east_out* scan_west_out*
export EQUIV_CONSTANTS = scan_en_in: 0
export EQUIV_CLOCKS = clk ring_clk

# blocks
export BLOCK_LEF_FILES =
export BLOCK_LIB_FILES =
