SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
EQUIV_TOOL = eqcheck

export FLOW_HOOKS = tools/hooks
export EDA_NO_STAMP = 1

# synthesis: $(1) is the results folder
synthesize = $(SYNTH_TOOL) --run-record $(1)/synth.run.json tools/synth.tcl > $(1)/synth.log 2>&1

# layout: $(1) is the stage script, $(2) the log
layout = $(PNR_TOOL) -threads $(THREADS) -no_splash -no_init -exit -log $(2) $(1) > /dev/null

# equivalence: the reference is the RTL in word-level cells, the job runs in the real folder
# with its inputs one folder below, since the checker refuses paths through links
reference = $(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(LIB_FILES) $(MACRO_LIB_FILES),--lib $(lib)) \
  $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
  --findings $(1).found -o $(1) $(RTL_FILES) > $(1).log 2>&1

define equiv_job
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES) $(MACRO_LIB_FILES),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(subst $(space),$(comma) ,$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))]
control_rule: off
constants: {$(EQUIV_CONSTANTS)}
hints: ['inputs/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: report.json
endef

equivalence = cd $(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1
