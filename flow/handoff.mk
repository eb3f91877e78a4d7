# views for chip integration, both levels under one folder with fixed names
HANDOFF_OUT ?= build/handoff
export HANDOFF_LEVEL_DIR = $(HANDOFF_OUT)/$(DESIGN)
export HANDOFF_CORNERS = ss tt ff
HANDOFF_LOG_DIR = $(HANDOFF_OUT)/logs
view_corner = $(subst ss,slow,$(subst tt,typical,$(subst ff,fast,$(1))))

HANDOFF_FILES = $(DESIGN).odb $(DESIGN).def $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_physical.v \
  $(DESIGN).pins $(DESIGN).spares \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).latency $(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc)

.PHONY: handoff handoff-level handoff-check

# the tile first, since the top is built against its views and GDS
handoff:
	$(MAKE) --no-print-directory views gds LEVEL=bce_tile
	$(MAKE) --no-print-directory handoff-level LEVEL=bce_tile
	$(MAKE) --no-print-directory views gds LEVEL=bce_top
	$(MAKE) --no-print-directory handoff-level LEVEL=bce_top

# Collects one level from its final stage and views as they stand and builds nothing. The views
# and the GDS must come from the final database that is handed over.
handoff-level:
	test -n "$(HANDOFF_OUT)" && test -n "$(DESIGN)"
	rm -rf $(HANDOFF_LEVEL_DIR)
	mkdir -p $(HANDOFF_LEVEL_DIR) $(HANDOFF_LOG_DIR)
	grep -q "^$$(sha256sum < $(FINAL_DB) | cut -d' ' -f1) " $(HANDOFF_DIR)/inputs.sha256 || \
	  { echo "handoff: $(HANDOFF_DIR) was not written from $(FINAL_DB)"; exit 1; }
	test $(FINAL_GDS) -nt $(FINAL_DIR)/$(DESIGN).def || { echo "handoff: $(FINAL_GDS) is older than the final DEF"; exit 1; }
	cp $(FINAL_DB) $(FINAL_DIR)/$(DESIGN).def $(FINAL_GDS) $(HANDOFF_LEVEL_DIR)/
	cp $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_LEVEL_DIR)/
	$(foreach mode,$(VIEW_MODES),cp $(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc $(HANDOFF_LEVEL_DIR)/ &&) true
	$(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(HANDOFF_DIR)/$(DESIGN)_$(call view_corner,$(corner)).lib $(HANDOFF_LEVEL_DIR)/$(DESIGN)_$(corner).lib && \
	  cp $(HANDOFF_DIR)/$(DESIGN)_$(call view_corner,$(corner)).latency $(HANDOFF_LEVEL_DIR)/$(DESIGN)_$(corner).latency &&) true
	$(call layout,flow/handoff.tcl,$(HANDOFF_LOG_DIR)/$(DESIGN).log)
	@missing=0; \
	for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF_LEVEL_DIR)/$$file || { echo "handoff: $(HANDOFF_LEVEL_DIR)/$$file is missing or empty"; missing=1; }; \
	done; \
	test $$missing = 0
	cd $(HANDOFF_LEVEL_DIR) && sha256sum $(HANDOFF_FILES) > $(DESIGN).sha256
	@echo "handoff: $(words $(HANDOFF_FILES)) views of $(DESIGN) in $(HANDOFF_LEVEL_DIR)"

# every view read back once by the open timer, layout tool and GDS reader
handoff-check:
	HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" THREADS=$(THREADS) \
	  LIBS_ss="$(call lib_files,SS) $(MACRO_LIB_FILES)" LIBS_tt="$(call lib_files,TT) $(MACRO_LIB_FILES)" \
	  LIBS_ff="$(call lib_files,FF) $(MACRO_LIB_FILES)" \
	  PLACE_SPARES_bce_tile=build/bce_tile/3_place/spares.txt PLACE_SPARES_bce_top=build/bce_top/3_place/spares.txt \
	  bash scripts/handoff/readback.sh
