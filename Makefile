LEVEL ?= bce_tile
THREADS ?= 8
export THREADS
.DEFAULT_GOAL := place

# A level's settings come from its own files only. A sub-make for another level (make signoff builds
# the top after the tile) would otherwise inherit the settings that the first level exported and the
# second one leaves unset, such as the tile's abstract edge width.
LEVEL_SETTING_NAMES := $(shell sed -n 's/^export \([A-Z0-9_]*\) *[:?]*=.*/\1/p' flow/platform.mk flow/geometry.mk flow/bce_*.mk)
$(foreach name,$(sort $(LEVEL_SETTING_NAMES)),$(if $(filter environment,$(origin $(name))),$(eval undefine $(name))))

include flow/platform.mk
include flow/$(LEVEL).mk
include tools/tools.mk
include tools/verify.mk

BUILD ?= build/$(LEVEL)
export SYNTH_DIR = $(BUILD)/1_synth
export FLOORPLAN_DIR = $(BUILD)/2_floorplan
export PLACE_DIR = $(BUILD)/3_place
export SDC_HELPER_DIR = /opt/signoff

RTL_FILES ?= rtl/bce_pkg.sv $(filter-out rtl/bce_pkg.sv,$(wildcard rtl/*.sv))

# A trial at another sizing parameter synthesizes a build copy of the package.
ifdef TEXELS_PER_CYCLE
BUILD = build/$(LEVEL)/trial_tpc$(TEXELS_PER_CYCLE)
TRIAL_PACKAGE = $(BUILD)/rtl/bce_pkg.sv
RTL_FILES := $(TRIAL_PACKAGE) $(filter-out rtl/bce_pkg.sv,$(RTL_FILES))
$(TRIAL_PACKAGE): rtl/bce_pkg.sv
	@mkdir -p $(@D)
	sed 's/parameter int TEXELS_PER_CYCLE = [0-9]*;/parameter int TEXELS_PER_CYCLE = $(TEXELS_PER_CYCLE);/' $< > $@
	grep -q 'TEXELS_PER_CYCLE = $(TEXELS_PER_CYCLE);' $@
endif
export RTL_FILES
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_PARAMETERS ?=

NETLIST = $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DB = $(FLOORPLAN_DIR)/$(DESIGN).odb
PLACE_DB = $(PLACE_DIR)/$(DESIGN).odb

.PHONY: place synth floorplan abstract equiv image ci clean-level FORCE
place: $(PLACE_DB)
synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)

# A stage reruns when the hash of its inputs and settings changes, not when a date does.
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(foreach variable,$(2),'$(variable)=$($(variable))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_SETTINGS = DESIGN LIB_FILES MACRO_LIB_FILES DONT_USE_CELLS SYNTH_BLACKBOXES SYNTH_KEEP_MODULES \
  SYNTH_RESETS SYNTH_EFFORT SYNTH_SLVT_PRICE SYNTH_SAME_POLARITY SYNTH_PARAMETERS SLVT_MAX_SHARE
$(SYNTH_DIR)/inputs.sha256: $(TRIAL_PACKAGE) FORCE
	$(call input_hash,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(SYNTH_SETTINGS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR))

FLOORPLAN_SETTINGS = CORE_UTILIZATION FINAL_AREA_GROWTH AREA_MARGIN DIE_HEIGHT CORE_MARGIN KEEPOUT_SIZE KEEPOUT_X CLOCK_BAND_Y \
  CLOCK_BAND_HEIGHT MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_FLOP_MAP DONT_USE_CELLS $(LEVEL_FLOORPLAN_SETTINGS)
$(FLOORPLAN_DIR)/inputs.sha256: $(NETLIST) $(BLOCK_LEF_FILES) FORCE
	$(call input_hash,$(NETLIST) $(SDC_FILE) $(BLOCK_LEF_FILES) $(BLOCK_LIB_FILES) flow/load.tcl flow/hooks.tcl flow/floorplan.tcl flow/scan.tcl \
	  $(FLOORPLAN_TCL) $(IO_CONSTRAINTS) $(PDN_TCL),$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	$(call layout,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)

PLACE_SETTINGS = BUFFER_PORTS INPUT_BUFFER_CELL OUTPUT_BUFFER_CELL PLACE_DENSITY SCAN_SEGMENTS DONT_USE_CELLS \
  SPARE_PREFIX SPARE_CELLS SPARE_GATE_CELL SPARE_GATE_EVERY SPARE_COLUMNS SPARE_ROWS CLOCK_BAND_Y CLOCK_BAND_HEIGHT
$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call input_hash,$(FLOORPLAN_DB) $(SDC_FILE) $(BLOCK_LIB_FILES) flow/load.tcl flow/hooks.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl \
	  $(wildcard $(FLOW_HOOKS)/repair_design.tcl $(FLOW_HOOKS)/place_reports.tcl),$(PLACE_SETTINGS))

$(PLACE_DB): $(PLACE_DIR)/inputs.sha256
	$(call layout,flow/place.tcl,$(PLACE_DIR)/place.log)

# abstract and slow timing view of the placed block, for the top's floorplan and placement
export VIEWS_DIR = $(PLACE_DIR)/views
export ABSTRACT_DB = $(PLACE_DB)
export ABSTRACT_SDC = $(VIEWS_DIR)/$(DESIGN)_views.sdc
ABSTRACT = $(VIEWS_DIR)/$(DESIGN).lef

$(VIEWS_DIR)/inputs.sha256: $(PLACE_DB) FORCE
	$(call input_hash,$(PLACE_DB) $(SDC_FILE) flow/abstract.tcl,CLOCK_BAND_Y CLOCK_BAND_HEIGHT)

# the views are timed without the input driver, which the top replaces by its own cells
$(ABSTRACT): $(VIEWS_DIR)/inputs.sha256
	grep -v '^set_driving_cell' $(SDC_FILE) > $(ABSTRACT_SDC)
	$(call layout,flow/abstract.tcl,$(VIEWS_DIR)/abstract.log)

abstract: $(ABSTRACT)

include flow/backend.mk
include flow/checks.mk
include flow/handoff.mk
include flow/trial.mk
include flow/metal_eco.mk
include flow/rehearsal.mk

EQUIV_DIR = $(BUILD)/equiv
export EQUIV_NETLIST = $(EQUIV_DIR)/inputs/netlist.v
EQUIV_WALL_S ?= 1800
EQUIV_REMOVED_PORTS = $(foreach pattern,$(SCAN_OUTPUTS),$(subst *,,$(pattern)))
empty :=
space := $(empty) $(empty)
comma := ,

$(EQUIV_DIR)/inputs.sha256: $(PLACE_DB) FORCE
	$(call input_hash,$(PLACE_DB) $(RTL_FILES) flow/netlist.tcl,SCAN_OUTPUTS EQUIV_CONSTANTS EQUIV_CLOCKS)

# passes only on a proof
$(EQUIV_DIR)/equiv.pass: $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	rm -rf $(EQUIV_DIR)/inputs && mkdir -p $(EQUIV_DIR)/inputs
	$(call layout,flow/netlist.tcl,$(EQUIV_DIR)/netlist.log)
	$(call reference,$(EQUIV_DIR)/inputs/reference.v)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	$(file >$(EQUIV_DIR)/job.yaml,$(equiv_job))
	$(call equivalence,$(EQUIV_DIR))
	touch $@

equiv: $(EQUIV_DIR)/equiv.pass

ci:
	bash scripts/ci.sh

# picture of the placed level, or of an area of it in um, drawn by OpenROAD's own viewer
IMAGE_WIDTH ?= 1600
IMAGE_AREA ?=
export IMAGE_FILE ?= $(PLACE_DIR)/$(DESIGN).png
export IMAGE_WIDTH IMAGE_AREA
$(IMAGE_FILE): $(PLACE_DB) flow/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(PLACE_DIR)/image.log 2>&1

image: $(IMAGE_FILE)

clean-level:
	rm -rf $(BUILD)

FORCE:
