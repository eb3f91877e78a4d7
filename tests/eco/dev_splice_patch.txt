# Development patch for the splice: the development patch's inverter and NAND2, and the NAND2
# takes input A of _60162_ over from the register's scan output. It changes the logic and serves
# only to test the stage.
net u_quantizer.product_low\[58\]$_DFF_P_/QN
join spare_c1_r05_inv_1/A

net eco_dev_inverted new
join spare_c1_r05_inv_1/Y
join spare_c1_r05_nand2_1/A

net eco_dev_spliced new
join spare_c1_r05_nand2_1/Y
join _60162_/A
