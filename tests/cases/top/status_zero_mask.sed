# file dmsc_csr.sv
# fails write_bits registers
s/word == ADDR_STATUS\[7:2\] && csr_wdata\[2:0\] != 3'd0;/word == ADDR_STATUS[7:2];/
