# Refused on purpose: an existing inverter's output joins a new net, and the spare NAND2 has no
# pin C. make metal-eco-bad passes only if the stage gives both reasons.
net eco_bad_patch new
join spare_c1_r05_inv_2/Y
join _61141_/Y
join spare_c1_r05_nand2_2/C
