# trial clock tree on a placed tile, with or without the gates planned for the link and chain registers
TRIAL_PLACE_DB ?= $(PLACE_DB)
TRIAL_GATES ?= 1
TRIAL_GATE_CELL ?= ICGx1_ASAP7_75t_L
TRIAL_DIR ?= $(BUILD)/trial_tree

.PHONY: trial-tree
trial-tree:
	mkdir -p $(TRIAL_DIR)
	rm -f $(TRIAL_DIR)/trial_tree.rpt
	TRIAL_PLACE_DB=$(TRIAL_PLACE_DB) TRIAL_GATES=$(TRIAL_GATES) TRIAL_GATE_CELL=$(TRIAL_GATE_CELL) TRIAL_DIR=$(TRIAL_DIR) \
	  $(call layout,flow/trial_tree.tcl,$(TRIAL_DIR)/trial_tree.log)
	cat $(TRIAL_DIR)/trial_tree.rpt

# hold cells by the ends they feed, and the link stages' clock arrivals against the tile's mean
HOLD_REPORT_DB ?= $(CTS_DB)
HOLD_REPORT_WIRES ?= placement
HOLD_REPORT_DIR ?= $(dir $(HOLD_REPORT_DB))

.PHONY: hold-report
hold-report:
	rm -f $(HOLD_REPORT_DIR)/hold_groups.rpt
	HOLD_REPORT_DB=$(HOLD_REPORT_DB) HOLD_REPORT_WIRES=$(HOLD_REPORT_WIRES) HOLD_REPORT_DIR=$(HOLD_REPORT_DIR) \
	  $(call layout,flow/hold_report.tcl,$(HOLD_REPORT_DIR)/hold_report.log)
	cat $(HOLD_REPORT_DIR)/hold_groups.rpt
