# file dmsc_cfg_cdc.sv
# fails withdraw
s/^      clear_started <= 1'b0;$/      clear_started <= clear_started \&\& reg_rst_n;/
