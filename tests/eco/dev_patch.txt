# Development patch without functional intent: the first inverter of cluster c1_r05 taps the scan
# output of a register beside it and drives the cluster's first NAND2, and the cluster's flip-flop
# is clocked from that register's clock leaf.
net u_quantizer.product_low\[58\]$_DFF_P_/QN
join spare_c1_r05_inv_1/A

net eco_dev_inverted new
join spare_c1_r05_inv_1/Y
join spare_c1_r05_nand2_1/A

net u_quantizer.product_low\[58\]$_DFF_P_/CLK
join spare_c1_r05_dffhqn_1/CLK
