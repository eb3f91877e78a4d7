# asap7 at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C)
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

export TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF_FILES = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEF_FILES = $(LEF_DIR)/fakeram7_128x64.lef

# LVT comes first, so it sets the units and gives the flops and clock buffers
VT_TAGS = LVT SLVT
lib_files = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
export SLOW_LIB_FILES = $(call lib_files,SS)
export FAST_LIB_FILES = $(call lib_files,FF)

# the SRAM has a typical view only, which serves both corners
export MACRO_LIB_FILES = $(LIB_DIR)/fakeram7_128x64.lib

export PLACE_SITE = asap7sc7p5t
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# kept out of mapping and repair: flops without a scan twin, scan flops and clock gates, which only
# the scan swap and the RTL place, and the delay cells, which only hold repair frees
# The xp33 gates named here stay out because each is as large as its xp5 twin with less drive, and
# allowed they doubled the tile's SLVT share after repair. INVxp33 and INVxp67 are as large as INVx1,
# and the x1p gates are larger than x1, for no gain.
export DONT_USE_CELLS = *x1p*_ASAP7* INVxp*_ASAP7* NAND2xp33_ASAP7* AOI21xp33_ASAP7* AOI22xp33_ASAP7* \
  OAI21xp33_ASAP7* OAI22xp33_ASAP7* HB*xp67_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*
export SLVT_MAX_SHARE = 0.25

# spare clusters: gates of the kinds that small fixes use, a flip-flop and the cluster's ties, all LVT,
# with a spare clock gate in every few clusters; each level sets its grid
export SPARE_PREFIX = spare_
export SPARE_CELLS = $(foreach cell,INVx2 INVx2 NAND2xp5 NAND2xp5 NOR2xp33 NOR2xp33 AOI22xp5 OAI22xp5 XOR2xp5 BUFx4 DFFHQNx1,\
  $(cell)_ASAP7_75t_L)
export SPARE_GATE_CELL = ICGx1_ASAP7_75t_L
export SPARE_GATE_EVERY = 6
