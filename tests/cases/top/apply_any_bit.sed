# file dmsc_csr.sv
# fails write_bits
s/word == ADDR_APPLY\[7:2\] && csr_wdata\[0\];/word == ADDR_APPLY[7:2] \&\& csr_wdata != 32'd0;/
