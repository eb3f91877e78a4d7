# metal-only ECO rehearsal on the tile
REHEARSAL = eco/rehearsal
REHEARSAL_DIR = build/rehearsal
REHEARSAL_RTL_DIR = $(REHEARSAL_DIR)/rtl
REHEARSAL_MODEL = $(REHEARSAL_DIR)/model/bce_model.py
REHEARSAL_CASE_FILES = pixels.hex tiles.hex configs.hex expected.hex
REHEARSAL_CASE = $(addprefix $(REHEARSAL)/case/,$(REHEARSAL_CASE_FILES))
REHEARSAL_RTL_SOURCES = rtl/bce_pkg.sv $(filter-out rtl/bce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
REHEARSAL_RTL_FILES = $(patsubst rtl/%,$(REHEARSAL_RTL_DIR)/%,$(REHEARSAL_RTL_SOURCES))
REHEARSAL_SPARE_PATCH = $(REHEARSAL)/spares.patch
REHEARSAL_SIGNOFF = build/signoff/bce_tile-rehearsal
REHEARSAL_BENCH_OUT = build/signoff-reh-bench

.PHONY: rehearsal-flat-timing rehearsal-release rehearsal rehearsal-sources rehearsal-case rehearsal-case-bad rehearsal-synth rehearsal-directed rehearsal-bench \
  rehearsal-eco rehearsal-gates rehearsal-signoff

# patched copies
$(REHEARSAL_RTL_DIR)/patched: $(REHEARSAL_RTL_SOURCES) $(REHEARSAL)/rtl.patch
	rm -rf $(REHEARSAL_RTL_DIR) && mkdir -p $(REHEARSAL_RTL_DIR)
	cp $(REHEARSAL_RTL_SOURCES) $(REHEARSAL_RTL_DIR)/
	patch -s -p1 -d $(REHEARSAL_DIR) < $(REHEARSAL)/rtl.patch
	touch $@

$(REHEARSAL_MODEL): model/bce_model.py $(REHEARSAL)/model.patch
	rm -rf $(@D) && mkdir -p $(@D)
	cp model/bce_model.py $@
	patch -s -p1 -d $(REHEARSAL_DIR) < $(REHEARSAL)/model.patch

rehearsal-sources: $(REHEARSAL_RTL_DIR)/patched $(REHEARSAL_MODEL)

# The case is written again from the changed model and must equal the committed files.
# $(1) folder of the written case, $(2) folder of the committed one
rehearsal_case_compare = for file in $(REHEARSAL_CASE_FILES); do \
  cmp $(1)/$$file $(2)/$$file || { echo "rehearsal: $(2)/$$file is stale"; exit 1; }; done

$(REHEARSAL_DIR)/case/made: $(REHEARSAL_MODEL) $(REHEARSAL)/generate.py tests/cases/pixels.hex tests/cases/tiles.hex \
  $(REHEARSAL_CASE)
	rm -rf $(@D) && mkdir -p $(@D)
	python3 $(REHEARSAL)/generate.py --model $(REHEARSAL_MODEL) --out $(@D) > $(@D)/generate.log
	cat $(@D)/generate.log
	$(call rehearsal_case_compare,$(@D),$(REHEARSAL)/case)
	touch $@

rehearsal-case: $(REHEARSAL_DIR)/case/made

# the comparison must reject a copy of the committed case with the last expected block changed
REHEARSAL_BAD_CASE = $(REHEARSAL_DIR)/case_bad
rehearsal-case-bad: $(REHEARSAL_DIR)/case/made
	rm -rf $(REHEARSAL_BAD_CASE) && mkdir -p $(REHEARSAL_BAD_CASE)
	cp $(REHEARSAL_CASE) $(REHEARSAL_BAD_CASE)/
	sed -i '$$y/0123456789abcdef/123456789abcdef0/' $(REHEARSAL_BAD_CASE)/expected.hex
	if ( $(call rehearsal_case_compare,$(REHEARSAL_DIR)/case,$(REHEARSAL_BAD_CASE)) ) > $(REHEARSAL_BAD_CASE).log 2>&1; then \
	  echo "rehearsal: the changed case was accepted"; exit 1; fi
	grep -x 'rehearsal: $(REHEARSAL_BAD_CASE)/expected.hex is stale' $(REHEARSAL_BAD_CASE).log

rehearsal-synth: $(REHEARSAL_RTL_DIR)/patched
	$(MAKE) --no-print-directory synth LEVEL=bce_tile BUILD=$(REHEARSAL_DIR) RTL_FILES="$(REHEARSAL_RTL_FILES)"

# directed case on the simulator: it must pass on the changed RTL and fail on the released RTL
REHEARSAL_SIM_DIR = $(REHEARSAL_DIR)/directed
REHEARSAL_SIM_MODELS = models/ICGx1_ASAP7_75t_L.sv models/fakeram7_128x64.sv tb/bce_port_checker.sv \
  $(REHEARSAL)/rehearsal_tb.sv

rehearsal-directed: $(REHEARSAL_RTL_DIR)/patched $(REHEARSAL_DIR)/case/made
	@mkdir -p $(REHEARSAL_SIM_DIR)/changed $(REHEARSAL_SIM_DIR)/released
	@printf '%s\n' $(REHEARSAL_RTL_FILES) $(REHEARSAL_SIM_MODELS) > $(REHEARSAL_SIM_DIR)/changed/files.f
	@printf '%s\n' $(REHEARSAL_RTL_SOURCES) $(REHEARSAL_SIM_MODELS) > $(REHEARSAL_SIM_DIR)/released/files.f
	-$(call simulate,$(REHEARSAL_SIM_DIR)/released/files.f,bce_rehearsal_tb,$(REHEARSAL_SIM_DIR)/released/sim.log,)
	grep -m 3 '^BENCH FAIL tile' $(REHEARSAL_SIM_DIR)/released/sim.log
	tail -n 1 $(REHEARSAL_SIM_DIR)/released/sim.log | grep -qx 'BENCH FAIL' || \
	  { echo "rehearsal: the released RTL was not rejected"; exit 1; }
	@echo "rehearsal: the released RTL fails the directed case"
	-$(call simulate,$(REHEARSAL_SIM_DIR)/changed/files.f,bce_rehearsal_tb,$(REHEARSAL_SIM_DIR)/changed/sim.log,)
	tail -n 2 $(REHEARSAL_SIM_DIR)/changed/sim.log
	tail -n 1 $(REHEARSAL_SIM_DIR)/changed/sim.log | grep -qx 'BENCH PASS' || \
	  { grep -m 10 '^BENCH FAIL\|^ERROR\|^FATAL' $(REHEARSAL_SIM_DIR)/changed/sim.log; exit 1; }

# The directed case on the tile's final netlists, beside the rest of the top as RTL: the ECO's must
# pass and the release's must fail. The kit models only its RVT cells, which share the L and SL
# cells' functions, so the netlists are read with those names.
REHEARSAL_GATES_DIR = $(REHEARSAL_DIR)/gates
REHEARSAL_TOP_FILES = $(filter-out $(REHEARSAL_RTL_DIR)/bce_tile.sv,$(REHEARSAL_RTL_FILES))
REHEARSAL_ECO_NETLIST = $(BUILD)/eco_rehearsal/$(DESIGN).v
REHEARSAL_RELEASED_NETLIST = $(FINAL_DIR)/$(DESIGN).v

# $(1) netlist, $(2) folder
rehearsal_gate_files = mkdir -p $(2) && sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)/netlist.v && \
  printf '%s\n' $(addprefix -v ,$(CELL_MODELS)) $(REHEARSAL_TOP_FILES) $(REHEARSAL_SIM_MODELS) $(2)/netlist.v \
  > $(2)/files.f

rehearsal-gates: $(REHEARSAL_RTL_DIR)/patched $(REHEARSAL_DIR)/case/made
	@test -n "$(CELL_MODELS)" || { echo "rehearsal: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@test -s $(REHEARSAL_ECO_NETLIST) || { echo "rehearsal: $(REHEARSAL_ECO_NETLIST) is missing"; exit 1; }
	@$(call rehearsal_gate_files,$(REHEARSAL_RELEASED_NETLIST),$(REHEARSAL_GATES_DIR)/released)
	@$(call rehearsal_gate_files,$(REHEARSAL_ECO_NETLIST),$(REHEARSAL_GATES_DIR)/eco)
	-$(call simulate_netlist,$(REHEARSAL_GATES_DIR)/released/files.f,bce_rehearsal_tb,$(REHEARSAL_GATES_DIR)/released/sim.log,)
	grep -m 3 '^BENCH FAIL tile' $(REHEARSAL_GATES_DIR)/released/sim.log
	tail -n 1 $(REHEARSAL_GATES_DIR)/released/sim.log | grep -qx 'BENCH FAIL' || \
	  { echo "rehearsal: the released netlist was not rejected"; exit 1; }
	@echo "rehearsal: the released netlist fails the directed case"
	-$(call simulate_netlist,$(REHEARSAL_GATES_DIR)/eco/files.f,bce_rehearsal_tb,$(REHEARSAL_GATES_DIR)/eco/sim.log,)
	tail -n 2 $(REHEARSAL_GATES_DIR)/eco/sim.log
	tail -n 1 $(REHEARSAL_GATES_DIR)/eco/sim.log | grep -qx 'BENCH PASS' || \
	  { grep -m 10 '^BENCH FAIL\|^ERROR\|^FATAL' $(REHEARSAL_GATES_DIR)/eco/sim.log; exit 1; }

# the locked bench's runs on the changed RTL, before any mapping
rehearsal-bench: $(REHEARSAL_RTL_DIR)/patched $(REHEARSAL_DIR)/case/made
	signoff run $(REHEARSAL)/bce_tile.toml --only design,bench -j 4 --out $(REHEARSAL_BENCH_OUT) \
	  > $(REHEARSAL_BENCH_OUT).log 2>&1 || { tail -n 30 $(REHEARSAL_BENCH_OUT).log; exit 1; }
	tail -n 3 $(REHEARSAL_BENCH_OUT).log

# spares rewired in metal on the release's final tile
rehearsal-eco:
	$(MAKE) --no-print-directory metal-eco LEVEL=bce_tile ECO_PATCH=$(REHEARSAL_SPARE_PATCH) ECO_NAME=rehearsal

rehearsal-signoff:
	@mkdir -p $(dir $(REHEARSAL_SIGNOFF))
	signoff run $(REHEARSAL)/bce_tile.toml -j 4 $(SIGNOFF_FLAGS) > $(REHEARSAL_SIGNOFF).log 2>&1; \
	  status=$$?; tail -n 1 $(REHEARSAL_SIGNOFF).log; exit $$status

rehearsal: rehearsal-sources rehearsal-case rehearsal-case-bad
	$(MAKE) --no-print-directory rehearsal-synth
	$(MAKE) --no-print-directory rehearsal-directed
	$(MAKE) --no-print-directory rehearsal-eco
	$(MAKE) --no-print-directory rehearsal-gates
	$(MAKE) --no-print-directory rehearsal-signoff

# The top timed flat with the patched tile in every copy, from the rehearsal's and the top's sign-off
# parasitics, at SS and FF in both modes.
REHEARSAL_FLAT_DIR = build/checks/rehearsal
rehearsal-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing CHECK_STAGE=6_final CHECK_DIR=$(REHEARSAL_FLAT_DIR) \
	  CHECK_TILE_NETLIST=$(REHEARSAL_SIGNOFF)/layout/final.v \
	  CHECK_TILE_PARASITICS=$(REHEARSAL_SIGNOFF)/parasitics/CORNER.spef

# after both levels' sign-off: the stage's refusals and comparisons on bad inputs, the rehearsal and
# the flat timing of the top with the patched tile
rehearsal-release:
	@failed=""; \
	for target in metal-eco-bad eco-checks-bad rehearsal rehearsal-flat-timing; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "rehearsal failed:$$failed"; exit 1; fi; \
	echo "rehearsal passed"
