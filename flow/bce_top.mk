export DESIGN = bce_top

# synthesis
export SDC_FILE = constraints/bce_top_func.sdc
export SYNTH_BLACKBOXES = bce_tile
export SYNTH_KEEP_MODULES =
export SYNTH_RESETS = rst_n ring_rst_n
export SYNTH_EFFORT = medium
export SYNTH_SLVT_PRICE = 0.2
