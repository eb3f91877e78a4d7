SIMULATOR = poppy
VERIFY_THREADS ?= 4

# $(1) file list, $(2) top, $(3) log, $(4) plusargs and options
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --threads $(VERIFY_THREADS) \
  --build-threads $(VERIFY_THREADS) $(4) > $(3) 2>&1

# reset X-check

XCHECK_DIR = build/xcheck
XCHECK_RTL = rtl/bce_pkg.sv $(filter-out rtl/bce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_FILES = $(XCHECK_RTL) models/ICGx1_ASAP7_75t_L.sv models/fakeram7_128x64.sv tb/bce_xcheck_tb.sv
XCHECK_ORDERS = both,clk,ring,both both,ring,clk,both
XCHECK_BAD = $(XCHECK_DIR)/bad

.PHONY: xcheck xcheck-bad

# The bad copy leaves blk_valid out of the block port's reset, and the check must name it.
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
