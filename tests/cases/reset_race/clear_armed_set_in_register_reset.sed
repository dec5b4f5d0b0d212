# file dmsc_cfg_cdc.sv
# fails clear
s/clear_armed <= 1'b0;/clear_armed <= 1'b1;/
