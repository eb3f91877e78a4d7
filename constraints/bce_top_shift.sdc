# the bounded crossings take the functional periods
set clk_func_period 833
set ring_clk_func_period 5000

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# clk ports and chains 0 to 7, 40% of the shift period
set clk_inputs [get_ports {pix_valid pix_data[*] pix_addr[*] pix_signed blk_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {pix_ready blk_valid blk_data[*] blk_addr[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# ring_clk ports and chain 8
set ring_inputs [get_ports {ring_sdi ring_shift ring_update scan_in[8]}]
set ring_outputs [get_ports {ring_sdo scan_out[8]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# rst_n and ring_rst_n are asynchronous and reach only their own two-flop synchronizers. each is bounded to its
# functional period and has no hold check. the zero input delay only gives the timer a start for the bounded path.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_func_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $ring_clk_func_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# every ring_clk to clk path ends in a two-flop synchronizer (stable flag, update toggle, configured flag,
# ring reset) or in the staged copy, which loads the shadow registers only while the synchronized stable flag
# is high. the functional clk period bounds the skew between the bits.
set_max_delay -ignore_clock_latency $clk_func_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
