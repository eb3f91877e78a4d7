# metal-only ECO on the spares of a released level: make metal-eco ECO_PATCH=path ECO_NAME=name
ECO_NAME ?= dev
ECO_PATCH ?=
export ECO_START ?= $(FINAL_DB)
export ECO_SPARE_LIST ?= $(PLACE_DIR)/spares.txt
export ECO_LAYERS ?= M2-M4
export ECO_KEEP_WIRES ?= 1
export METAL_ECO_DIR = $(BUILD)/eco_$(ECO_NAME)
METAL_ECO_TOP_LAYER = $(lastword $(subst -, ,$(ECO_LAYERS)))
METAL_ECO_PASS = $(METAL_ECO_DIR)/metal_eco.pass

METAL_ECO_SCRIPTS = flow/metal_eco.tcl flow/eco_route.tcl flow/eco_splice.tcl flow/eco_wires.tcl flow/eco_def.py flow/load.tcl \
  flow/corners.tcl flow/hooks.tcl flow/report.tcl flow/spare_list.tcl flow/gds.py scripts/eco/supply_shapes.py \
  $(wildcard $(FLOW_HOOKS)/eco_route.tcl $(FLOW_HOOKS)/detailed_route.tcl $(FLOW_HOOKS)/wiring_check.tcl \
  $(FLOW_HOOKS)/extract.tcl)
METAL_ECO_SETTINGS = SPARE_PREFIX ECO_LAYERS ECO_KEEP_WIRES MAX_ROUTING_LAYER DETAILED_ROUTE_ITERATIONS PHYSICAL_CELLS

.PHONY: metal-eco metal-eco-bad eco-supply-check eco-checks-bad

$(METAL_ECO_DIR)/inputs.sha256: FORCE
	@test -n "$(ECO_PATCH)" || { echo "metal-eco: give the patch as ECO_PATCH=path"; exit 1; }
	$(call input_hash,$(ECO_START) $(ECO_PATCH) $(ECO_SPARE_LIST) $(SDC_FILE) $(METAL_ECO_SCRIPTS),$(METAL_ECO_SETTINGS))

# The patch, the scratch route and the splice each run in a session of their own. The report is
# written whether the comparisons pass or not; only a passing run leaves the pass file.
$(METAL_ECO_PASS): $(METAL_ECO_DIR)/inputs.sha256
	@rm -f $@ $(METAL_ECO_DIR)/report.txt
	@started=$$(date +%s); \
	ECO_PATCH=$(ECO_PATCH) $(call layout,flow/metal_eco.tcl,$(METAL_ECO_DIR)/patch.log) || \
	  { grep -h -e '^eco: refused' -e '^Error' $(METAL_ECO_DIR)/patch.log; echo "metal-eco: see $(METAL_ECO_DIR)/patch.log"; exit 1; }; \
	python3 flow/eco_def.py pieces --patched $(METAL_ECO_DIR)/patched.def --nets $(METAL_ECO_DIR)/changed.txt \
	  --pins $(METAL_ECO_DIR)/pins.txt --tech-lef $(TECH_LEF) --top-layer $(METAL_ECO_TOP_LAYER) \
	  --output $(METAL_ECO_DIR)/pieces.txt || exit 1; \
	$(call layout,flow/eco_route.tcl,$(METAL_ECO_DIR)/route.log) || \
	  { echo "metal-eco: scratch route failed, see $(METAL_ECO_DIR)/route.log"; exit 1; }; \
	python3 flow/eco_def.py wires --routed $(METAL_ECO_DIR)/routed.def --patched $(METAL_ECO_DIR)/patched.def \
	  --nets $(METAL_ECO_DIR)/changed.txt --pieces $(METAL_ECO_DIR)/pieces.txt --output $(METAL_ECO_DIR)/wires.txt || exit 1; \
	$(call layout,flow/eco_splice.tcl,$(METAL_ECO_DIR)/splice.log) || \
	  { tail -n 3 $(METAL_ECO_DIR)/splice.log; echo "metal-eco: splice failed, see $(METAL_ECO_DIR)/splice.log"; exit 1; }; \
	KLAYOUT_TECH=$(KLAYOUT_TECH) GDS_LEF_FILES="$(GDS_LEF_FILES)" GDS_CELL_FILES="$(GDS_CELL_FILES)" \
	  GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" GDS_DEF=$(METAL_ECO_DIR)/$(DESIGN).def GDS_OUT=$(METAL_ECO_DIR)/$(DESIGN).gds \
	  klayout -zz -r flow/gds.py > $(METAL_ECO_DIR)/gds.log 2>&1 || \
	  { rm -f $(METAL_ECO_DIR)/$(DESIGN).gds; cat $(METAL_ECO_DIR)/gds.log; exit 1; }; \
	status=0; \
	python3 flow/eco_def.py compare --start $(METAL_ECO_DIR)/start.def --final $(METAL_ECO_DIR)/$(DESIGN).def \
	  --nets $(METAL_ECO_DIR)/changed.txt --tech-lef $(TECH_LEF) --top-layer $(METAL_ECO_TOP_LAYER) \
	  > $(METAL_ECO_DIR)/compare.txt 2>&1 || status=1; \
	python3 scripts/eco/supply_shapes.py $(METAL_ECO_DIR)/start.def $(METAL_ECO_DIR)/$(DESIGN).def \
	  > $(METAL_ECO_DIR)/supply.txt 2>&1 || status=1; \
	{ echo "metal ECO $(ECO_NAME) of $(DESIGN): patch $(ECO_PATCH) on $(ECO_START)"; \
	  echo "stage time: $$(( $$(date +%s) - started )) s"; \
	  cat $(METAL_ECO_DIR)/patch.txt $(METAL_ECO_DIR)/routing.txt; \
	  echo "comparison with the start:"; sed 's/^/  /' $(METAL_ECO_DIR)/compare.txt; \
	  echo "supply shapes:"; sed 's/^/  /' $(METAL_ECO_DIR)/supply.txt; \
	  echo "timing:"; grep -E '^(worst slack|tns)' $(METAL_ECO_DIR)/timing.rpt | sed 's/^/  /'; \
	} > $(METAL_ECO_DIR)/report.txt; \
	cat $(METAL_ECO_DIR)/report.txt; \
	if [ $$status -ne 0 ]; then echo "metal-eco: the comparisons failed"; exit 1; fi
	@touch $@

metal-eco: $(METAL_ECO_PASS)

# the stage must refuse a patch that joins an existing cell's output and names a pin that its master lacks
METAL_ECO_BAD_PATCH = tests/eco/bad_patch.txt
metal-eco-bad:
	@rm -rf $(BUILD)/eco_bad_patch
	@if $(MAKE) --no-print-directory metal-eco ECO_PATCH=$(METAL_ECO_BAD_PATCH) ECO_NAME=bad_patch \
	  > $(BUILD)/eco_bad_patch.log 2>&1; then echo "metal-eco-bad: FAIL, the bad patch was accepted"; exit 1; fi
	@grep -h '^eco: refused' $(BUILD)/eco_bad_patch/patch.log
	@grep -q '^eco: refused: line [0-9]*: _[0-9]*_ is not a listed spare' $(BUILD)/eco_bad_patch/patch.log && \
	  grep -q '^eco: refused: line [0-9]*: pin [A-Z0-9]* does not exist on spare_' $(BUILD)/eco_bad_patch/patch.log || \
	  { echo "metal-eco-bad: FAIL, refused without the expected reasons"; exit 1; }
	@echo "metal-eco-bad: PASS, refused for both reasons"

eco-supply-check:
	python3 scripts/eco/supply_shapes.py $(METAL_ECO_DIR)/start.def $(METAL_ECO_DIR)/$(DESIGN).def

# both checks of the stage on a copy of the final DEF with one strap and one filler moved
eco-checks-bad:
	bash scripts/eco/tests/run.sh $(FINAL_DIR)/$(DESIGN).def $(BUILD)/eco_checks_bad
