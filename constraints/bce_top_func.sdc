set clk_period 833
set ring_clk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock-path transition at every corner, from the tree's buffers at SS (specification, Clock tree)
set_max_transition -clock_path 75 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macro has a typical view only, so its arcs carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# scan is held off in functional mode
set_case_analysis 0 [get_ports scan_en]

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# pixel port
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_addr[*] pix_signed}]
set_input_delay {*}$clk_outside -max 364 $pixel_inputs
set_input_delay {*}$clk_outside -min 0 $pixel_inputs
set_output_delay {*}$clk_outside -max 364 [get_ports pix_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports pix_ready]

# block port
set block_outputs [get_ports {blk_valid blk_data[*] blk_addr[*]}]
set_input_delay {*}$clk_outside -max 455 [get_ports blk_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports blk_ready]
set_output_delay {*}$clk_outside -max 455 $block_outputs
set_output_delay {*}$clk_outside -min 0 $block_outputs

# ring port
set ring_inputs [get_ports {ring_sdi ring_shift ring_update}]
set_input_delay {*}$ring_outside -max 2250 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2250 [get_ports ring_sdo]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_sdo]

# scan ports, 40% of the period of each chain's clock
set scan_clk_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0 $scan_clk_inputs
set_output_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0 $scan_clk_outputs
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_clk_period}] [get_ports scan_in[8]]
set_input_delay {*}$ring_outside -min 0 [get_ports scan_in[8]]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_clk_period}] [get_ports scan_out[8]]
set_output_delay {*}$ring_outside -min 0 [get_ports scan_out[8]]

# rst_n and ring_rst_n are asynchronous and reach only their own two-flop synchronizers. each is bounded to its
# domain's period and has no hold check. the zero input delay only gives the timer a start for the bounded path.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $ring_clk_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# every ring_clk to clk path ends in a two-flop synchronizer (stable flag, update toggle, configured flag,
# ring reset) or in the staged copy, which loads the shadow registers only while the synchronized stable flag
# is high. one clk period bounds the skew between the bits.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
