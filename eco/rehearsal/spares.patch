# block parity on spare_c0_r04: odd_block toggles at phase 8 of late partition 3, cleared by rst
net u_quantizer.late_part\[1\]$_DFF_P_/QN
join spare_c0_r04_nor2_1/A

net u_quantizer.late_part\[0\]$_DFF_P_/QN
join spare_c0_r04_nor2_1/B

net rehearsal_last_partition new
join spare_c0_r04_nor2_1/Y
join spare_c0_r04_nand2_1/B

net u_quantizer.phase\[8\]$_SDFF_PP0_/QN
join spare_c0_r04_inv_1/A

net rehearsal_phase8 new
join spare_c0_r04_inv_1/Y
join spare_c0_r04_nand2_1/A

net rehearsal_step_n new
join spare_c0_r04_nand2_1/Y
join spare_c0_r04_xor2_1/B

net rehearsal_odd_block_n new
join spare_c0_r04_dffhqn_1/QN
join spare_c0_r04_xor2_1/A
join spare_c0_r05_nor2_1/B

net rehearsal_toggled new
join spare_c0_r04_xor2_1/Y
join spare_c0_r04_nand2_2/B

net u_links.rst$_DFF_P_/QN
join spare_c0_r04_nand2_2/A

net rehearsal_odd_block_next_n new
join spare_c0_r04_nand2_2/Y
join spare_c0_r04_inv_2/A

net rehearsal_odd_block_next new
join spare_c0_r04_inv_2/Y
join spare_c0_r04_dffhqn_1/D

net u_quantizer.phase\[8\]$_SDFF_PP0_/CLK
join spare_c0_r04_dffhqn_1/CLK

# skip on spare_c0_r05: partition 4k disabled in the late epoch's active copy, in an odd block
net u_quantizer.late_epoch$_DFF_P_/QN
join spare_c0_r05_inv_1/A
join spare_c0_r05_aoi22_1/B1

net rehearsal_late_epoch new
join spare_c0_r05_inv_1/Y
join spare_c0_r05_aoi22_1/A1

net u_config_stage.active1\[0\]$_DFFE_PP_/QN
join spare_c0_r05_aoi22_1/A2

net u_config_stage.active0\[0\]$_DFFE_PP_/QN
join spare_c0_r05_aoi22_1/B2

net rehearsal_partition0_enabled new
join spare_c0_r05_aoi22_1/Y
join spare_c0_r05_nor2_1/A

net rehearsal_skip new
join spare_c0_r05_nor2_1/Y
join spare_c0_r05_nor2_2/B

net u_quantizer.valid$_DFFE_PP_/QN
join spare_c0_r05_nor2_2/A

# both buffers' valid flags load valid && !skip
net rehearsal_buffer_valid_next new
join spare_c0_r05_nor2_2/Y
join u_quantizer.g_buffer\[0\].buffer_valid$_DFF_P_/D
join u_quantizer.g_buffer\[1\].buffer_valid$_DFF_P_/D
