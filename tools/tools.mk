SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
EQUIV_TOOL = eqcheck

export FLOW_HOOKS = tools/hooks
export EDA_NO_STAMP = 1

# synthesis: $(1) is the results folder
synthesize = $(SYNTH_TOOL) --run-record $(1)/synth.run.json tools/synth.tcl > $(1)/synth.log 2>&1

# layout: $(1) is the stage script, $(2) the log
layout = $(PNR_TOOL) -threads $(THREADS) -no_splash -no_init -exit -log $(2) $(1) > /dev/null
