# skip on spare_c0_r05, beside first_half and the active copies: partition 4k disabled in the
# active copy of the first epoch, in block half 0
net u_quantizer.first_epoch$_DFFE_PP_/QN
join spare_c0_r05_inv_1/A
join spare_c0_r05_aoi22_1/B1

net rehearsal_first_epoch new
join spare_c0_r05_inv_1/Y
join spare_c0_r05_aoi22_1/A1

net u_config_stage.active1\[0\]$_DFFE_PP_/QN
join spare_c0_r05_aoi22_1/A2

net u_config_stage.active0\[0\]$_DFFE_PP_/QN
join spare_c0_r05_aoi22_1/B2

net rehearsal_partition0_enabled new
join spare_c0_r05_aoi22_1/Y
join spare_c0_r05_nor2_1/A

net u_quantizer.first_half$_DFFE_PP_/QN
join spare_c0_r05_inv_2/A

net rehearsal_first_half new
join spare_c0_r05_inv_2/Y
join spare_c0_r05_nor2_1/B

net rehearsal_skip_next new
join spare_c0_r05_nor2_1/Y
join spare_c0_r05_dffhqn_1/D

# the active copies' clock leaf, whose buffer stands beside the cluster
net u_config_stage.active0\[0\]$_DFFE_PP_/CLK
join spare_c0_r05_dffhqn_1/CLK

# valid on spare_c1_r05: its old next state, dropped in phase 6 while skip is set
net rehearsal_skip_n new
join spare_c0_r05_dffhqn_1/QN
join spare_c1_r05_oai22_1/A2

net u_quantizer.phase\[6\]$_SDFF_PP0_/QN
join spare_c1_r05_oai22_1/A1

net u_quantizer.valid$_DFFE_PP_/D
join spare_c1_r05_oai22_1/B1

net rehearsal_valid_next_n new
join spare_c1_r05_oai22_1/Y
join spare_c1_r05_inv_1/A

net rehearsal_valid_next new
join spare_c1_r05_inv_1/Y
join u_quantizer.valid$_DFFE_PP_/D
