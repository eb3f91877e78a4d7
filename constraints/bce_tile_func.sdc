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

# scan held off in functional mode
set_case_analysis 0 [get_ports scan_en_in]

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# clk links and chains 0 to 7
set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {
  tex_in_* cand_in_* ret_in_* rst_in
  scan_east_in[0] scan_east_in[1] scan_east_in[2] scan_east_in[3] scan_east_in[4] scan_east_in[5] scan_east_in[6] scan_east_in[7]
  scan_west_in[0] scan_west_in[1] scan_west_in[2] scan_west_in[3] scan_west_in[4] scan_west_in[5] scan_west_in[6] scan_west_in[7]
}]
set clk_outputs [get_ports {
  tex_out_* cand_out_* ret_out_* rst_out
  scan_east_out[0] scan_east_out[1] scan_east_out[2] scan_east_out[3] scan_east_out[4] scan_east_out[5] scan_east_out[6] scan_east_out[7]
  scan_west_out[0] scan_west_out[1] scan_west_out[2] scan_west_out[3] scan_west_out[4] scan_west_out[5] scan_west_out[6] scan_west_out[7]
}]
set_input_delay {*}$clk_outside -max 300 $clk_inputs
# a neighbor's clock may arrive up to 60 ps before this tile's mean, so its data can change that much
# before this tile's edge
set_input_delay {*}$clk_outside -min -60 $clk_inputs
set_output_delay {*}$clk_outside -max 300 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# ring links and chain 8
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* ring_ret_in_* ring_rst_in scan_east_in[8] scan_west_in[8]}]
set ring_outputs [get_ports {ring_out_* ring_ret_out_* ring_rst_out scan_east_out[8] scan_west_out[8]}]
set_input_delay {*}$ring_outside -max 300 $ring_inputs
# same allowance for an early neighbor clock as on clk
set_input_delay {*}$ring_outside -min -60 $ring_inputs
set_output_delay {*}$ring_outside -max 300 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# tile_id is tied off at the top and never changes while the tile runs. it is bounded to one clk period to keep
# the partition tables short, and needs no hold check. the zero input delay only gives the timer a start.
set_input_delay {*}$clk_outside 0 [get_ports tile_id*]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports tile_id*]
set_false_path -hold -from [get_ports tile_id*]

# the staged copy samples the shadow registers only while the synchronized stable flag is high, and the shadow
# holds for two ring cycles around that window. one clk period bounds the skew between the bits.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
