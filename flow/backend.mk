# clock tree, routing, finishing and the hand-off views of a placed level
export CTS_DIR = $(BUILD)/4_cts
export ROUTE_DIR = $(BUILD)/5_route
export ECO_DIR = $(BUILD)/5_eco
export FINAL_DIR = $(BUILD)/6_final
export HANDOFF_DIR = $(BUILD)/views
CTS_DB = $(CTS_DIR)/$(DESIGN).odb
ROUTE_DB = $(ROUTE_DIR)/$(DESIGN).odb
ECO_DB = $(ECO_DIR)/$(DESIGN).odb
FINAL_DB = $(FINAL_DIR)/$(DESIGN).odb
FINAL_GDS = $(FINAL_DIR)/$(DESIGN).gds

export TYPICAL_LIB_FILES = $(call lib_files,TT)
BACKEND_SCRIPTS = flow/corners.tcl flow/hooks.tcl flow/report.tcl flow/spare_list.tcl $(wildcard $(FLOW_HOOKS)/extract.tcl $(FLOW_HOOKS)/extraction_rules.tcl)
ROUTE_HOOK = $(wildcard $(FLOW_HOOKS)/detailed_route.tcl)

# hardened blocks from their own level's final views, which the block's own make keeps up to date
BLOCK_NAMES = $(basename $(notdir $(BLOCK_LEF_FILES)))
ifneq ($(BLOCK_NAMES),)
$(FLOORPLAN_DIR)/inputs.sha256: block-views
$(BLOCK_LEF_FILES) $(BLOCK_LIB_FILES): block-views ;
endif
block_views = $(foreach name,$(BLOCK_NAMES),build/$(name)/views/$(name)_$(1))
block_libs = $(call block_views,$(1).lib)
export BLOCK_SLOW_LIB_FILES = $(call block_libs,slow)
export BLOCK_FAST_LIB_FILES = $(call block_libs,fast)
export BLOCK_LATENCY_FILES = $(call block_views,slow.latency)
export BLOCK_GDS_FILES = $(foreach name,$(BLOCK_NAMES),build/$(name)/6_final/$(name).gds)
export CLOCK_TRUNK = $(if $(BLOCK_NAMES),1,0)

# clock tree and repair
export CTS_BUFFERS = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export CLOCK_WIRE_LAYER = M5
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5
export HOLD_BUFFER_PERCENT = 30
export HOLD_BUFFER_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# top clock trunk along the row, in the blocks' M6 band
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TRUNK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export TRUNK_BALANCE_STEP = 20
export TRUNK_MAX_DELAY_STAGES = 16
export TRUNK_DELAY_HOPS = 6
export TRUNK_HOP_LENGTH = 80
export TRUNK_TRIM_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export LEAF_BALANCE_THRESHOLD = 5

# routing
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.2
export CONGESTION_ITERATIONS = 100
export DETAILED_ROUTE_ITERATIONS = 64

# finishing
physical_cells = $(foreach vt,L SL,$(foreach cell,$(1),$(cell)_ASAP7_75t_$(vt)))
export FILL_CELLS = $(call physical_cells,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5)
export PHYSICAL_CELLS = $(TAP_CELL_NAME) $(FILL_CELLS)
# the reader takes relative paths from the DEF's folder
GDS_LEF_FILES = $(abspath $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES) $(BLOCK_LEF_FILES))
GDS_CELL_FILES = $(abspath $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(BLOCK_GDS_FILES))
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY = fakeram7_.*

.PHONY: cts route eco final gds views backend
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)
backend: views gds

.PHONY: block-views
block-views:
	$(foreach name,$(BLOCK_NAMES),$(MAKE) --no-print-directory views gds LEVEL=$(name) &&) true

CTS_SETTINGS = CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CLOCK_WIRE_LAYER \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT HOLD_BUFFER_CELLS DONT_USE_CELLS CLOCK_TRUNK TRUNK_BUFFER \
  TRUNK_DELAY_BUFFER TRUNK_BALANCE_STEP TRUNK_MAX_DELAY_STAGES TRUNK_DELAY_HOPS TRUNK_HOP_LENGTH TRUNK_TRIM_BUFFERS
$(CTS_DIR)/inputs.sha256: $(PLACE_DB) $(if $(BLOCK_NAMES),block-views) FORCE
	$(call input_hash,$(PLACE_DB) $(SDC_FILE) $(BLOCK_SLOW_LIB_FILES) $(BLOCK_FAST_LIB_FILES) $(BLOCK_LATENCY_FILES) \
	  flow/cts.tcl $(if $(BLOCK_NAMES),flow/clock_trunk.tcl) $(BACKEND_SCRIPTS) $(wildcard $(FLOW_HOOKS)/cts.tcl $(FLOW_HOOKS)/clock_tree.tcl),$(CTS_SETTINGS))

$(CTS_DB): $(CTS_DIR)/inputs.sha256
	$(call layout,flow/cts.tcl,$(CTS_DIR)/cts.log)

ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT CONGESTION_ITERATIONS \
  DETAILED_ROUTE_ITERATIONS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT HOLD_BUFFER_CELLS
$(ROUTE_DIR)/inputs.sha256: $(CTS_DB) FORCE
	$(call input_hash,$(CTS_DB) flow/route.tcl $(BACKEND_SCRIPTS) $(wildcard $(FLOW_HOOKS)/global_route.tcl) \
	  $(ROUTE_HOOK),$(ROUTE_SETTINGS))

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha256
	$(call layout,flow/route.tcl,$(ROUTE_DIR)/route.log)

# shift mode first, where scan_en is timed, then the functional mode
SHIFT_SDC_FILE = $(subst _func.sdc,_shift.sdc,$(SDC_FILE))
$(ECO_DIR)/inputs.sha256: $(ROUTE_DB) FORCE
	$(call input_hash,$(ROUTE_DB) $(SDC_FILE) $(SHIFT_SDC_FILE) flow/eco.tcl $(BACKEND_SCRIPTS) $(ROUTE_HOOK) \
	  $(if $(BLOCK_NAMES),flow/clock_trunk.tcl $(BLOCK_LATENCY_FILES)),$(ROUTE_SETTINGS) TRUNK_TRIM_BUFFERS LEAF_BALANCE_THRESHOLD)

$(ECO_DB): $(ECO_DIR)/inputs.sha256
	ECO_MODE=shift SDC_FILE=$(SHIFT_SDC_FILE) ECO_INPUT=$(ROUTE_DB) ECO_OUTPUT=$(ECO_DIR)/$(DESIGN)_shift.odb \
	  $(call layout,flow/eco.tcl,$(ECO_DIR)/eco_shift.log)
	ECO_MODE=func ECO_INPUT=$(ECO_DIR)/$(DESIGN)_shift.odb ECO_OUTPUT=$@ $(call layout,flow/eco.tcl,$(ECO_DIR)/eco_func.log)

$(FINAL_DIR)/inputs.sha256: $(ECO_DB) FORCE
	$(call input_hash,$(ECO_DB) flow/finish.tcl $(BACKEND_SCRIPTS) $(ROUTE_HOOK),FILL_CELLS PHYSICAL_CELLS DETAILED_ROUTE_ITERATIONS)

$(FINAL_DB): $(FINAL_DIR)/inputs.sha256
	$(call layout,flow/finish.tcl,$(FINAL_DIR)/finish.log)

# GDS merged from the final DEF and the cells' own layouts
$(FINAL_GDS): $(FINAL_DB) flow/gds.py $(BLOCK_GDS_FILES)
	KLAYOUT_TECH=$(KLAYOUT_TECH) GDS_LEF_FILES="$(GDS_LEF_FILES)" GDS_CELL_FILES="$(GDS_CELL_FILES)" \
	  GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" GDS_DEF=$(FINAL_DIR)/$(DESIGN).def GDS_OUT=$@ \
	  klayout -zz -r flow/gds.py > $(FINAL_DIR)/gds.log 2>&1 || { rm -f $@; cat $(FINAL_DIR)/gds.log; exit 1; }

# hand-off views: a timing model per corner, each in a session of its own and without the input driver,
# which the next level replaces by its own cells; LEF, netlist, SPEF and pin order come with the slow one
# the abstract keeps the block's edge wires as drawn, so that the next level can reach pins between them
export ABSTRACT_BLOAT = 0
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_SDC_FILE = $(HANDOFF_DIR)/$(DESIGN)_models.sdc
view_libs = $($(call uppercase,$(1))_LIB_FILES) $(MACRO_LIB_FILES) $(call block_libs,$(1))
uppercase = $(subst slow,SLOW,$(subst typical,TYPICAL,$(subst fast,FAST,$(1))))

$(HANDOFF_DIR)/inputs.sha256: $(FINAL_DB) FORCE
	$(call input_hash,$(FINAL_DB) $(SDC_FILE) $(foreach mode,$(VIEW_MODES),$(subst _func.sdc,_$(mode).sdc,$(SDC_FILE))) \
	  flow/views.tcl flow/abstract_edges.tcl flow/hooks.tcl $(wildcard $(FLOW_HOOKS)/extract.tcl $(FLOW_HOOKS)/extraction_rules.tcl),\
	  PHYSICAL_CELLS CLOCK_BAND_Y CLOCK_BAND_HEIGHT ABSTRACT_BLOAT ABSTRACT_EDGE_WIDTH MAX_ROUTING_LAYER)

$(VIEW_SDC_FILE): $(HANDOFF_DIR)/inputs.sha256
	grep -v '^set_driving_cell' $(SDC_FILE) > $@

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(VIEW_SDC_FILE)
	VIEW_KIND=model VIEW_CORNER=$* VIEW_SDC=$(VIEW_SDC_FILE) VIEW_LIB_FILES="$(call view_libs,$*)" \
	  $(call layout,flow/views.tcl,$(HANDOFF_DIR)/views_$*.log)

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/inputs.sha256
	VIEW_KIND=sdc VIEW_CORNER=slow VIEW_MODE=$* VIEW_SDC=$(subst _func.sdc,_$*.sdc,$(SDC_FILE)) \
	  VIEW_LIB_FILES="$(call view_libs,slow)" $(call layout,flow/views.tcl,$(HANDOFF_DIR)/sdc_$*.log)

views: $(VIEW_MODELS) $(VIEW_SDCS)

# picture of the final layout
FINAL_IMAGE ?= $(FINAL_DIR)/$(DESIGN).png
$(FINAL_IMAGE): $(FINAL_DB) flow/image.tcl
	PLACE_DIR=$(FINAL_DIR) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl \
	  > $(FINAL_DIR)/image.log 2>&1

final-image: $(FINAL_IMAGE)

# picture of the final layout with each spare cluster marked
SPARE_IMAGE ?= $(FINAL_DIR)/$(DESIGN)_spares.png
DIE_AREA_UM = $(shell awk '/^DIEAREA/ {print $$3 / 1000, $$4 / 1000, $$7 / 1000, $$8 / 1000; exit}' $(FINAL_DIR)/$(DESIGN).def)
$(SPARE_IMAGE): $(FINAL_DB) flow/image.tcl flow/spare_image.py
	awk '/^MACRO/ {name = $$2} /^ *SIZE/ && name {print name, $$2; name = ""}' $(SC_LEF_FILES) > $(FINAL_DIR)/cell_widths.txt
	PLACE_DIR=$(FINAL_DIR) IMAGE_FILE=$(FINAL_DIR)/$(DESIGN)_die.png IMAGE_AREA="$(DIE_AREA_UM)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(FINAL_DIR)/spare_image.log 2>&1
	python3 flow/spare_image.py --def $(FINAL_DIR)/$(DESIGN).def --image $(FINAL_DIR)/$(DESIGN)_die.png \
	  --prefix $(SPARE_PREFIX) --lef-widths $(FINAL_DIR)/cell_widths.txt --output $@

spare-image: $(SPARE_IMAGE)
