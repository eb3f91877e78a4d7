CHECK_STAGE ?= 6_final
CHECK_DIR = build/checks/$(CHECK_STAGE)
CHECK_THREADS ?= 4
CHECK_TIMER = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_TILES = u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7
CHECK_MODES = func shift

# final data comes from the sign-off runs, which extract each corner afresh
ifeq ($(CHECK_STAGE),6_final)
CHECK_TILE_NETLIST ?= build/signoff/bce_tile/layout/final.v
CHECK_TOP_NETLIST ?= build/signoff/bce_top/layout/final.v
CHECK_TILE_PARASITICS ?= build/signoff/bce_tile/parasitics/CORNER.spef
CHECK_TOP_PARASITICS ?= build/signoff/bce_top/parasitics/CORNER.spef
CHECK_TILE_LEF ?= build/bce_tile/views/bce_tile.lef
else
CHECK_TILE_NETLIST ?= build/bce_tile/$(CHECK_STAGE)/bce_tile.v
CHECK_TOP_NETLIST ?= build/bce_top/$(CHECK_STAGE)/bce_top.v
CHECK_TILE_PARASITICS ?=
CHECK_TOP_PARASITICS ?=
CHECK_TILE_LEF ?= build/bce_tile/3_place/views/bce_tile.lef
endif
CHECK_TILE_DEF ?= build/bce_tile/$(CHECK_STAGE)/bce_tile.def
CHECK_TOP_DEF ?= build/bce_top/$(CHECK_STAGE)/bce_top.def
CHECK_CLOCK_TREE ?= $(if $(filter 1_synth 2_floorplan 3_place,$(CHECK_STAGE)),0,1)
CHECK_TILE_SPARES ?= build/bce_tile/3_place/spares.txt
CHECK_TOP_SPARES ?= build/bce_top/3_place/spares.txt

check_libs = $(call lib_files,$(1)) $(MACRO_LIB_FILES)

# both levels' parasitics merged into one file a corner, the tile's once for each copy
FLAT_PARASITICS = $(if $(CHECK_TILE_PARASITICS),$(CHECK_DIR)/parasitics/CORNER.spef)
flat_parasitics = $(if $(CHECK_TILE_PARASITICS),$(foreach corner,$(1),$(CHECK_DIR)/parasitics/$(corner).spef))

define merge_rule
$(CHECK_DIR)/parasitics/$(1).spef: $(subst CORNER,$(1),$(CHECK_TILE_PARASITICS) $(CHECK_TOP_PARASITICS)) scripts/signoff/merge_spef.py
	@mkdir -p $$(@D)
	python3 scripts/signoff/merge_spef.py --tile $(subst CORNER,$(1),$(CHECK_TILE_PARASITICS)) \
	  $(if $(CHECK_TOP_PARASITICS),--top $(subst CORNER,$(1),$(CHECK_TOP_PARASITICS))) --instances $(CHECK_TILES) -o $$@
endef
$(foreach corner,SS FF TT,$(eval $(call merge_rule,$(corner))))

# $(1) script, $(2) mode, $(3) corners, $(4) report folder
flat_check = CHECK_CORNERS="$(3)" LIBS_SS="$(call check_libs,SS)" LIBS_FF="$(call check_libs,FF)" \
  LIBS_TT="$(call check_libs,TT)" TILE_NETLIST=$(CHECK_TILE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  TOP_DESIGN=bce_top TILE_INSTANCES="$(CHECK_TILES)" TILE_SPARES=$(CHECK_TILE_SPARES) TOP_SPARES=$(CHECK_TOP_SPARES) \
  FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_PARASITICS_COMPLETE=$(if $(CHECK_TOP_PARASITICS),1,0) \
  CLOCK_TREE_BUILT=$(CHECK_CLOCK_TREE) CHECK_MODE=$(2) \
  MODE_SDC=constraints/bce_top_$(2).sdc CLOCK_SLEW_SDCS="$(wildcard constraints/bce_*.sdc)" REPORT_DIR=$(4) \
  $(CHECK_TIMER) scripts/signoff/$(1)

OWN_CHECKS = check-flat-timing check-clock-tree check-utilization check-cell-mix check-ir-drop check-clock-slew \
  check-spare-reach

.PHONY: own-checks check-scripts signoff $(OWN_CHECKS)

check-flat-timing: $(call flat_parasitics,SS FF)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  mkdir -p $(CHECK_DIR)/timing_$$mode; \
	  $(call flat_check,flat_timing.tcl,$$mode,SS FF,$(CHECK_DIR)/timing_$$mode) || status=1; \
	done; \
	exit $$status

# every limit at SS, and the top registers' share against the tiles' mean again at FF
check-clock-tree: $(call flat_parasitics,SS FF)
	@mkdir -p $(CHECK_DIR)/clock_tree
	@status=0; \
	for corner in SS FF; do \
	  $(call flat_check,clock_tree.tcl,func,$$corner,$(CHECK_DIR)/clock_tree) || status=1; \
	done; \
	exit $$status

check-utilization:
	@python3 scripts/signoff/utilization.py --tile-def $(CHECK_TILE_DEF) --top-def $(CHECK_TOP_DEF) --tile-lef $(CHECK_TILE_LEF)

check-cell-mix:
	@python3 scripts/signoff/cell_mix.py --tile-def $(CHECK_TILE_DEF) --top-def $(CHECK_TOP_DEF) --tile-lef $(CHECK_TILE_LEF)

check-ir-drop:
	@python3 scripts/signoff/ir_drop.py

check-spare-reach:
	@python3 scripts/signoff/spare_reach.py --tile-def $(CHECK_TILE_DEF) --top-def $(CHECK_TOP_DEF) --tile-lef $(CHECK_TILE_LEF)

# every pin of the clock trees at the three corners in one session a mode
check-clock-slew: $(call flat_parasitics,SS FF TT)
	@mkdir -p $(CHECK_DIR)/clock_slew
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  $(call flat_check,clock_slew.tcl,$$mode,SS FF TT,$(CHECK_DIR)/clock_slew) || status=1; \
	done; \
	exit $$status

# every check runs, and the target fails at the end if one failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

check-scripts:
	@LIBS_SS="$(call check_libs,SS)" LIBS_FF="$(call check_libs,FF)" LIBS_TT="$(call check_libs,TT)" \
	  CHECK_TIMER="$(CHECK_TIMER)" bash scripts/signoff/tests/run.sh

# The placed DEF with one spare cluster moved 5 um east along its row. The floorplan check must fail on
# the spare grid and on nothing else.
FLOORPLAN_BAD_DIR = build/checks/floorplan_bad/$(LEVEL)
FLOORPLAN_BAD_CLUSTER = $(SPARE_PREFIX)c1_r03
.PHONY: floorplan-bad
floorplan-bad:
	@mkdir -p $(FLOORPLAN_BAD_DIR)
	awk -v cluster=$(FLOORPLAN_BAD_CLUSTER)_ -v count=$(FLOORPLAN_BAD_DIR)/moved.txt \
	  '/^UNITS DISTANCE MICRONS/ {shift = 5 * $$4} \
	  $$1 == "-" && index($$2, cluster) == 1 && ($$5 == "FIXED" || $$5 == "PLACED") && $$6 == "(" {$$7 += shift; moved++} \
	  {print} END {print moved + 0 > count}' $(PLACE_DIR)/$(DESIGN).def > $(FLOORPLAN_BAD_DIR)/$(DESIGN).def
	test "$$(cat $(FLOORPLAN_BAD_DIR)/moved.txt)" = "$$(grep -c '^$(FLOORPLAN_BAD_CLUSTER)_' $(PLACE_DIR)/spares.txt)"
	@echo "floorplan-bad: $$(cat $(FLOORPLAN_BAD_DIR)/moved.txt) cells of $(FLOORPLAN_BAD_CLUSTER) moved 5 um east"
	@if python3 scripts/check_floorplan.py $(LEVEL) --def $(FLOORPLAN_BAD_DIR)/$(DESIGN).def > $(FLOORPLAN_BAD_DIR)/check.log; then \
	  echo "floorplan-bad: the moved cluster passed, see $(FLOORPLAN_BAD_DIR)/check.log"; exit 1; fi
	@grep '^FAIL' $(FLOORPLAN_BAD_DIR)/check.log
	@test "$$(grep -c '^FAIL' $(FLOORPLAN_BAD_DIR)/check.log)" = 1 && \
	  grep -q '^FAIL  spare_grid: .*$(FLOORPLAN_BAD_CLUSTER) at' $(FLOORPLAN_BAD_DIR)/check.log || \
	  { echo "floorplan-bad: expected one failure, on spare_grid, see $(FLOORPLAN_BAD_DIR)/check.log"; exit 1; }
	@echo "floorplan-bad: moved cluster rejected on the spare grid alone"

# Clean build of both levels to GDS and views, the sign-off command at each level, then the own
# checks, the scan shift simulation through every chain of both levels' final netlists, the
# four-state reset check and the metal-only ECO rehearsal on the final tile. The tile's sign-off
# runs while the top is built against the tile's views. SIGNOFF_FLAGS passes on options such as
# --record or --release.
SIGNOFF_LEVELS = bce_tile bce_top
SIGNOFF_FLAGS ?=
.PHONY: signoff-levels $(foreach level,$(SIGNOFF_LEVELS),signoff-build-$(level) signoff-run-$(level))
signoff:
	@for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory clean-level LEVEL=$$level || exit 1; \
	done
	@failed=""; \
	$(MAKE) --no-print-directory -j 2 -k signoff-levels || failed=" sign-off"; \
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=6_final || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory final-scan-sim || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory rehearsal-release SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || failed="$$failed rehearsal"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"

signoff-levels: $(foreach level,$(SIGNOFF_LEVELS),signoff-run-$(level))

# scan shift simulation of the final netlists: the tile's chains, then every chain of the top
# through the eight tiles, each after its copy with one cut link has failed
.PHONY: final-scan-sim
final-scan-sim:
	$(MAKE) --no-print-directory scan-sim LEVEL=bce_tile SCAN_STAGE_DIR=build/bce_tile/6_final
	$(MAKE) --no-print-directory scan-sim LEVEL=bce_top SCAN_STAGE_DIR=build/bce_top/6_final

# The top counts each tile with the power of the tile's own passing run on the same GDS, so the
# top's run waits for the tile's.
signoff-run-bce_top: signoff-run-bce_tile

signoff-build-bce_tile:
	$(MAKE) --no-print-directory backend LEVEL=bce_tile

signoff-build-bce_top: signoff-build-bce_tile
	$(MAKE) --no-print-directory backend LEVEL=bce_top

define signoff_run
signoff-run-$(1): signoff-build-$(1)
	@mkdir -p build/signoff
	signoff run signoff/$(1).toml --out build/signoff/$(1) $$(SIGNOFF_FLAGS) > build/signoff/$(1).log 2>&1; \
	  status=$$$$?; tail -n 40 build/signoff/$(1).log; exit $$$$status
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_run,$(level))))

# The links between the top and tile 0 are flop to flop: in the synthesized top, each texel stream,
# seed and ring forward input of tile 0 is driven straight from a register of the top, and its return
# and ring return inputs straight from tile 1's pins. A copy whose ring_in_update passes a gate must
# fail first, on the ring forward group alone.
LINK_NETLIST ?= build/bce_top/1_synth/bce_top.v
LINK_DIR = build/checks/link_registers
.PHONY: link-registers
link-registers:
	@test -s $(LINK_NETLIST) || { echo "link-registers: $(LINK_NETLIST) is missing"; exit 1; }
	@mkdir -p $(LINK_DIR)
	python3 scripts/link_gate_copy.py $(LINK_NETLIST) > $(LINK_DIR)/gate_copy.v
	@if python3 scripts/link_registers.py --netlist $(LINK_DIR)/gate_copy.v --liberty $(SLOW_LIB_FILES) \
	  > $(LINK_DIR)/gate_copy.log; then echo "link-registers: the gated copy passed"; exit 1; fi
	@grep '^FAIL' $(LINK_DIR)/gate_copy.log
	@test "$$(grep -c '^FAIL  ' $(LINK_DIR)/gate_copy.log)" = 1 && \
	  grep -q '^FAIL  ring forward: 1 of 3 bits' $(LINK_DIR)/gate_copy.log || \
	  { echo "link-registers: expected one failure, on the ring forward group, see $(LINK_DIR)/gate_copy.log"; exit 1; }
	@echo "link-registers: gated copy rejected on the ring forward group alone"
	python3 scripts/link_registers.py --netlist $(LINK_NETLIST) --liberty $(SLOW_LIB_FILES)
