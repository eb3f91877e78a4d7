SIMULATOR = poppy
VERIFY_THREADS ?= 4

# $(1) file list, $(2) top, $(3) log, $(4) plusargs and options
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --threads $(VERIFY_THREADS) \
  --build-threads $(VERIFY_THREADS) $(4) > $(3) 2>&1

# a netlist read with the kit's cell models, timing checks and specify paths off
simulate_netlist = $(call simulate,$(1),$(2),$(3),-nospecify $(4))

# reset X-check

XCHECK_DIR = build/xcheck
XCHECK_RTL = rtl/bce_pkg.sv $(filter-out rtl/bce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_FILES = $(XCHECK_RTL) models/ICGx1_ASAP7_75t_L.sv models/fakeram7_128x64.sv tb/bce_xcheck_tb.sv
XCHECK_ORDERS = both,clk,ring,both both,ring,clk,both
XCHECK_BAD = $(XCHECK_DIR)/bad

.PHONY: xcheck xcheck-bad

# the bad copy leaves blk_valid out of the block port's reset, and the check must name it
xcheck-bad:
	@mkdir -p $(XCHECK_BAD)
	sed "/^ *blk_valid <= 1'b0;/d" rtl/bce_block_port.sv > $(XCHECK_BAD)/bce_block_port.sv
	test "$$(diff rtl/bce_block_port.sv $(XCHECK_BAD)/bce_block_port.sv | grep -c '^<')" = 1
	@printf '%s\n' $(patsubst rtl/bce_block_port.sv,$(XCHECK_BAD)/bce_block_port.sv,$(XCHECK_FILES)) \
	  > $(XCHECK_BAD)/files.f
	if $(call simulate,$(XCHECK_BAD)/files.f,bce_xcheck_tb,$(XCHECK_BAD)/xcheck.log); then \
	  echo "xcheck: the bad copy passed"; exit 1; fi
	grep '^XCHECK FIRST blk_valid' $(XCHECK_BAD)/xcheck.log
	@echo "xcheck: bad copy rejected"

xcheck: xcheck-bad
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	@status=0; \
	for order in $(XCHECK_ORDERS); do \
	  log=$(XCHECK_DIR)/xcheck.$$(echo $$order | tr , _).log; \
	  $(call simulate,$(XCHECK_DIR)/files.f,bce_xcheck_tb,$$log,+order=$$order) || status=1; \
	  echo "xcheck order $$order, log $$log"; \
	  grep -h '^XCHECK \(FIRST\|LAST\|PASS\|FAIL\)\|^FATAL' $$log || echo "xcheck: no verdict in $$log"; \
	  grep -q '^XCHECK PASS' $$log || status=1; \
	done; \
	exit $$status

# scan shift simulation of a stitched netlist

SCAN_STAGE_DIR ?= $(PLACE_DIR)
SCAN_STAGE = $(notdir $(SCAN_STAGE_DIR))
SCAN_NETLIST ?= $(SCAN_STAGE_DIR)/$(DESIGN).v
SCAN_CHAIN_LIST ?= $(PLACE_DIR)/scan_chains.txt
SCAN_DIR = build/scan/$(LEVEL)/$(SCAN_STAGE)
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))

# the top holds the tiles as instances, so the tile's netlist of the same stage is read with it
SCAN_TILE_NETLIST ?= build/bce_tile/$(SCAN_STAGE)/bce_tile.v
SCAN_TILE_CHAIN_LIST ?= build/bce_tile/3_place/scan_chains.txt
SCAN_TILE_DIR = $(SCAN_DIR)/bce_tile

ifeq ($(LEVEL),bce_top)
SCAN_INPUTS = $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAIN_LIST)
SCAN_BELOW = --macro $(SCAN_TILE_DIR)/segments.json
SCAN_EXTRA_FILES = $(SCAN_TILE_DIR)/netlist.v models/fakeram7_128x64.sv
SCAN_DEFINES = +define+SCAN_TOP
else
SCAN_INPUTS = $(SCAN_NETLIST) $(SCAN_CHAIN_LIST)
endif

# $(1) level, $(2) netlist, $(3) chain list, $(4) output folder, $(5) more options
scan_prepare = mkdir -p $(4) && python3 scripts/scan/prepare.py --level $(1) --netlist $(2) --chains $(3) \
  --models $(CELL_MODELS) --out $(4) $(5) > $(4)/prepare.log 2>&1 || { cat $(4)/prepare.log; exit 1; }

# $(1) output folder
scan_files = printf '%s\n' $(addprefix -v ,$(CELL_MODELS)) $(SCAN_EXTRA_FILES) $(1)/netlist.v \
  tb/bce_scan_tb.sv > $(1)/files.f

scan_simulate = $(call simulate,$(1)/files.f,bce_scan_tb,$(1)/scan.log,-nospecify $(SCAN_DEFINES) \
  +segments=$(1)/segments.txt)

.PHONY: scan-sim

scan-sim:
	@for input in $(SCAN_INPUTS); do \
	  test -s $$input || { echo "scan-sim: $$input is missing"; exit 1; }; done
	@test -n "$(CELL_MODELS)" || { echo "scan-sim: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
ifeq ($(LEVEL),bce_top)
	@echo "scan-sim: tracing the chains of $(SCAN_TILE_NETLIST)"
	@$(call scan_prepare,bce_tile,$(SCAN_TILE_NETLIST),$(SCAN_TILE_CHAIN_LIST),$(SCAN_TILE_DIR))
endif
	@echo "scan-sim: tracing the chains of $(SCAN_NETLIST)"
	@$(call scan_prepare,$(LEVEL),$(SCAN_NETLIST),$(SCAN_CHAIN_LIST),$(SCAN_DIR),$(SCAN_BELOW))
	@$(call scan_prepare,$(LEVEL),$(SCAN_NETLIST),$(SCAN_CHAIN_LIST),$(SCAN_DIR)/cut,$(SCAN_BELOW) --cut)
	@$(call scan_files,$(SCAN_DIR))
	@$(call scan_files,$(SCAN_DIR)/cut)
	@cat $(SCAN_DIR)/cut/cut.txt
	@if $(call scan_simulate,$(SCAN_DIR)/cut); then echo "scan-sim: the cut copy passed"; exit 1; fi
	@grep -F "SCAN FAIL $$(cut -d: -f1 $(SCAN_DIR)/cut/cut.txt)" $(SCAN_DIR)/cut/scan.log
	@echo "scan-sim: cut copy rejected"
	@$(call scan_simulate,$(SCAN_DIR)) || { grep -h '^SCAN F\|^ERROR\|^FATAL' $(SCAN_DIR)/scan.log; exit 1; }
	@grep -h '^SCAN PASS [0-9]' $(SCAN_DIR)/scan.log

# locked bench on the RTL outside the sign-off command

BENCH_DIR = build/bench
BENCH_RTL = rtl/bce_pkg.sv $(filter-out rtl/bce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = models/ICGx1_ASAP7_75t_L.sv models/fakeram7_128x64.sv tb/bce_port_checker.sv tb/bce_tb.sv

.PHONY: bench-909 late-result-bad

# one workload run at 909 ps, for parts that run at 1.1 GHz
bench-909:
	@mkdir -p $(BENCH_DIR)/909
	@printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) > $(BENCH_DIR)/909/files.f
	$(call simulate,$(BENCH_DIR)/909/files.f,bce_tb,$(BENCH_DIR)/909/workload.log,+test=workload +period_ns=0.909) || \
	  { grep -m 10 'FAIL\|ERROR\|FATAL' $(BENCH_DIR)/909/workload.log; exit 1; }
	@tail -n 3 $(BENCH_DIR)/909/workload.log

# A copy whose error path hands its results over four cycles late, one stage more than the cycle budget
# allows: in the late-start run, partition 3 of a block that starts late reaches the tile's best after
# the chain compare, and the tile's assertion must name it.
LATE_RESULT_DIR = $(BENCH_DIR)/late_result
late-result-bad:
	@mkdir -p $(LATE_RESULT_DIR)
	python3 scripts/late_result_copy.py rtl/bce_error_path.sv 4 > $(LATE_RESULT_DIR)/bce_error_path.sv
	@printf '%s\n' $(patsubst rtl/bce_error_path.sv,$(LATE_RESULT_DIR)/bce_error_path.sv,$(BENCH_RTL)) $(BENCH_MODELS) \
	  > $(LATE_RESULT_DIR)/files.f
	if $(call simulate,$(LATE_RESULT_DIR)/files.f,bce_tb,$(LATE_RESULT_DIR)/late_starts.log,+test=late_starts +period_ns=0.833); then \
	  echo "late-result-bad: the late copy passed"; exit 1; fi
	grep -m 3 "partition 3 of a block reached the tile's best after its chain compare" $(LATE_RESULT_DIR)/late_starts.log
	@echo "late-result-bad: late copy rejected by the tile's assertion"

# Measured latencies: the workload passes with the RTL's latency assertions set to the figures below
# and fails with each one cycle lower, so the figures are the largest latencies of the run.
BLOCK_LATENCY = 107
CANDIDATE_LATENCY = 72
LATENCY_DIR = $(BENCH_DIR)/latency
.PHONY: latency

# $(1) run name, $(2) block limit, $(3) candidate limit
latency_run = mkdir -p $(LATENCY_DIR)/$(1) && \
  sed -e 's/BLOCK_LATENCY_LIMIT = 160;/BLOCK_LATENCY_LIMIT = $(2);/' \
      -e 's/CAND_OUT_LIMIT = (TEXELS_PER_CYCLE == 2) ? 80 :/CAND_OUT_LIMIT = (TEXELS_PER_CYCLE == 2) ? $(3) :/' \
      rtl/bce_pkg.sv > $(LATENCY_DIR)/$(1)/bce_pkg.sv && \
  grep -q 'BLOCK_LATENCY_LIMIT = $(2);' $(LATENCY_DIR)/$(1)/bce_pkg.sv && \
  grep -q 'CAND_OUT_LIMIT = (TEXELS_PER_CYCLE == 2) ? $(3) :' $(LATENCY_DIR)/$(1)/bce_pkg.sv && \
  printf '%s\n' $(patsubst rtl/bce_pkg.sv,$(LATENCY_DIR)/$(1)/bce_pkg.sv,$(BENCH_RTL)) $(BENCH_MODELS) > $(LATENCY_DIR)/$(1)/files.f && \
  $(call simulate,$(LATENCY_DIR)/$(1)/files.f,bce_tb,$(LATENCY_DIR)/$(1)/workload.log,+test=workload +period_ns=0.833)

latency:
	@if $(call latency_run,block_short,$(shell expr $(BLOCK_LATENCY) - 1),80); then \
	  echo "latency: the workload passed with a block limit of $$(( $(BLOCK_LATENCY) - 1 ))"; exit 1; fi
	@grep -m 1 'block latency over' $(LATENCY_DIR)/block_short/workload.log
	@if $(call latency_run,candidate_short,160,$(shell expr $(CANDIDATE_LATENCY) - 1)); then \
	  echo "latency: the workload passed with a candidate limit of $$(( $(CANDIDATE_LATENCY) - 1 ))"; exit 1; fi
	@grep -m 1 'candidate_latency' $(LATENCY_DIR)/candidate_short/workload.log
	@$(call latency_run,both,$(BLOCK_LATENCY),$(CANDIDATE_LATENCY)) || \
	  { grep -m 5 'ERROR\|FAIL' $(LATENCY_DIR)/both/workload.log; exit 1; }
	@echo "latency: block $(BLOCK_LATENCY) cycles, tile candidate $(CANDIDATE_LATENCY) cycles, each the workload's largest"
